package shp_tb_pkg;

  localparam int QUEUES = 256;
  localparam int CELLS = 512;
  localparam int MAX_COUNT = 956;
  localparam int FRAME = 956;
  localparam int MAX_WORDS = 512;

  // register addresses
  localparam logic [11:0] REG_COMMAND = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h001;
  localparam logic [11:0] REG_FREE_CELLS = 12'h002;
  localparam logic [11:0] REG_CONTAINERS = 12'h003;
  localparam logic [11:0] REG_ALLOWANCE0 = 12'h004;
  localparam logic [11:0] REG_PARITY_ERRORS = 12'h008;
  localparam logic [11:0] REG_PROTOCOL_ERRORS = 12'h009;
  localparam logic [11:0] REG_COUNT_OVERRUNS = 12'h00A;
  localparam logic [11:0] REG_DROPPED_CREDIT = 12'h00B;
  localparam logic [11:0] REG_DROPPED_PACKETS = 12'h00C;
  localparam logic [11:0] REG_QUEUE_SELECT = 12'h010;
  localparam logic [11:0] REG_QUANTUM = 12'h011;
  localparam logic [11:0] REG_OCCUPANCY = 12'h012;

  // packet states
  localparam int PKT_SENDING = 0;
  localparam int PKT_STORED = 1;
  localparam int PKT_LEAVING = 2;
  localparam int PKT_GONE = 3;
  localparam int PKT_DROPPED = 4;
  localparam int PKT_ABANDONED = 5;

  typedef struct {
    int queue;
    int words;
    int bytes;
    int sent;
    int store_time;
    int state;
    bit droppable;
    bit broken;
  } packet_t;

  typedef struct {
    int queue;
    int cells;
    int id;
    realtime left;
    realtime due;
    realtime arrived;
    bit optional;
    int passed_by;
    realtime passed_at;
  } credit_return_t;

  // failures of the store checks, counted in the verdict, and the end of a run with an injected store fault
  int store_errors;
  bit store_stop;

  // set by the timing model of the free maps' reset, which only the RTL bench binds
  bit reset_skew_on;

  function automatic void store_fail(string text);
    store_errors++;
    if (store_errors <= 30)
      $display("ERROR %0t: %s", $realtime, text);
  endfunction

  // one generator for every simulator, so a seed repeats exactly
  int unsigned rng_state = 32'h2545_f491;

  function automatic void rng_seed(int unsigned seed);
    rng_state = seed ^ 32'h9e37_79b9;
    if (rng_state == 0)
      rng_state = 32'h2545_f491;
  endfunction

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = (x ^ (x >> 16)) * 32'h7feb_352d;
    x = (x ^ (x >> 15)) * 32'h846c_a68b;
    return x ^ (x >> 16);
  endfunction

  // word data: packet id, word index and queue in the upper bits, a hash below
  function automatic logic [127:0] word_data(int id, int index, int queue);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    a = mix(id);
    b = mix(a ^ index);
    c = mix(b + queue);
    return {id[31:0], index[15:0], queue[7:0], b[7:0], c, a ^ b};
  endfunction

  function automatic int packet_bytes_to_words(int bytes);
    return (bytes + 15) / 16;
  endfunction

  function automatic int packet_cells(int words);
    return (words + 1) / 2;
  endfunction

endpackage
