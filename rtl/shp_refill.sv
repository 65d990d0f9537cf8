module shp_refill (
  input  logic         clk,
  input  logic         reset,

  input  logic         look_valid,
  input  logic [5:0]   look_container,
  input  logic [8:0]   look_cell,
  input  logic         look_next_busy,
  input  logic [8:0]   look_now_cell,
  input  logic         request_repeat,
  input  logic [1:0]   look_block,
  input  logic [1:0]   link_room,
  output logic         lookahead_read,
  output logic [8:0]   lookahead_cell,
  output logic         lookahead_reserve,
  output logic [5:0]   lookahead_container,
  output logic [5:0]   lookahead_read_container,
  output logic         merge_valid,
  output logic [5:0]   merge_container,

  input  logic         promote,
  input  logic [7:0]   promote_queue,
  input  logic [8:0]   promote_cell,
  input  logic         promote_round,
  input  logic         promote_double,
  input  logic         promote_clear,
  output logic         promote_free,
  input  logic         request_take_valid,
  input  logic [7:0]   request_take_queue,
  input  logic [8:0]   request_take_cell,
  input  logic         request_take_round,
  input  logic         request_take_double,
  input  logic         request_take_clear,
  input  logic [2:0]   request_take_skip,
  output logic         express_held,

  input  logic [63:0]  slot_request,
  input  logic [63:0]  rotation_request,
  input  logic [575:0] slot_cell,
  input  logic [575:0] rotation_cell,
  input  logic [127:0] rotation_class,
  input  logic [63:0]  rotation_round,
  input  logic [63:0]  rotation_double,
  input  logic [63:0]  rotation_keep,
  input  logic [191:0] rotation_skip,
  output logic         choose_valid,
  output logic [5:0]   choose_container,
  output logic         choose_rotation,
  output logic [1:0]   choose_class,
  output logic [2:0]   choose_skip,

  input  logic         request_valid,
  input  logic [5:0]   request_container,

  input  logic         take_ready,
  input  logic         refill_ready,
  output logic         take_valid,
  output logic         take_refill,
  output logic [7:0]   refill_queue,
  output logic [7:0]   take_queue,
  output logic [8:0]   take_cell,
  output logic         take_round,
  output logic         take_double,
  output logic         take_clear
);

  logic [5:0]  read_container;
  logic        deferred_now;
  logic        look_tight;
  logic        look_wanted;
  logic        look_defer;
  logic        read_next;

  logic        promote_held;
  logic [7:0]  promote_queue_q;
  logic [8:0]  promote_cell_q;
  logic        promote_round_q;
  logic        promote_double_q;
  logic        promote_clear_q;
  logic        promote_conflict;
  logic        promote_first;
  logic        promote_go;
  logic        promote_load;
  logic        promote_overflow;
  logic        promote_urgent;
  logic        promote_hot;
  logic        promote_stays;

  logic        second_held;
  logic [7:0]  second_queue;
  logic [8:0]  second_cell;
  logic        second_round;
  logic        second_double;
  logic        second_clear;
  logic        second_conflict;
  logic        second_ok;
  logic        second_first;
  logic        second_go;
  logic        second_urgent;
  logic        second_hot;
  logic        second_stays;
  logic        second_load;
  logic        second_shift;

  logic        chosen_held;
  logic [7:0]  chosen_queue;
  logic [8:0]  chosen_cell;
  logic        chosen_round;
  logic        chosen_double;
  logic        chosen_clear;
  logic        chosen_conflict;
  logic        chosen_go;
  logic        chosen_older;
  logic        chosen_stays;
  logic        chosen_urgent;
  logic        chosen_hot;
  logic        chosen_first;
  logic        promote_ok;
  logic        chosen_ok;

  logic [7:0]  express_queue_q;
  logic [8:0]  express_cell_q;
  logic        express_round_q;
  logic        express_double_q;
  logic        express_clear_q;
  logic [7:0]  express_queue;
  logic [8:0]  express_cell;
  logic        express_round;
  logic        express_double;
  logic        express_clear;
  logic        express_conflict;
  logic        express_ok;
  logic        express_first;
  logic        express_go;
  logic        other_hot;
  logic        admit;

  logic [5:0]  last;
  logic        rotation;
  logic [63:0] requests;
  logic [63:0] above;
  logic        found_above;
  logic [5:0]  index_above;
  logic        found_any;
  logic [5:0]  index_any;
  logic [5:0]  winner;
  logic        pick;

  // look-ahead deferral
  // A new request gives way to a take held for its macro or to a write buffer that must drain, unless its
  // container is requested again now. A deferred one is read in the cycle after its container's next request,
  // when it is neither being read nor merged, and the new request then waits.
  assign deferred_now = request_valid & look_next_busy;
  assign look_tight = request_valid & request_repeat;
  assign look_wanted = take_valid & (take_ready | (take_refill & refill_ready)) & (take_cell[8] == look_cell[8]);
  assign look_defer = deferred_now | (!look_tight & (look_wanted | !link_room[look_cell[8]]));
  assign read_next = deferred_now | (look_valid & !look_defer);

  // look-ahead: the read in the cycle after the reservation, the merge in the cycle after that
  always_ff @(posedge clk) begin
    if (reset) begin
      lookahead_read <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      lookahead_read <= read_next;
      merge_valid <= lookahead_read;
    end
    lookahead_cell <= deferred_now ? look_now_cell : look_cell;
    read_container <= lookahead_container;
    merge_container <= read_container;
  end

  assign lookahead_reserve = read_next;
  assign lookahead_read_container = read_container;
  assign lookahead_container = deferred_now ? request_container : look_container;

  // a take whose container is requested while it waits is urgent from then on, since that container may reach its
  // next boundary first; urgent takes go first, and otherwise the older of the first and the arbiter's register
  // a promotion that finds the first register held takes the second, which moves up when the first leaves and counts
  // as younger than the arbiter's take, so that an arbiter's take waits behind one older promotion at most
  // with both held a promotion takes the arbiter's register when that has nothing to pick, and otherwise its slot is
  // left empty, which the request take of its container's next request serves
  // a take also waits while its macro's write buffer must drain, which only cycles without a read allow
  assign promote_conflict = look_block[promote_cell_q[8]] | !link_room[promote_cell_q[8]];
  assign second_conflict = look_block[second_cell[8]] | !link_room[second_cell[8]];
  assign chosen_conflict = look_block[chosen_cell[8]] | !link_room[chosen_cell[8]];
  assign express_conflict = look_block[express_cell[8]] | !link_room[express_cell[8]];
  assign promote_hot = promote_urgent | (request_valid & (request_container == promote_queue_q[7:2]));
  assign second_hot = second_urgent | (request_valid & (request_container == second_queue[7:2]));
  assign chosen_hot = chosen_urgent | (request_valid & (request_container == chosen_queue[7:2]));
  assign promote_ok = promote_held & !promote_conflict;
  assign second_ok = second_held & !second_conflict;
  assign chosen_ok = chosen_held & !chosen_conflict;
  assign express_ok = (express_held | request_take_valid) & !express_conflict;

  // the express take's container is requested in its first cycle, so it is always urgent, and only the urgent takes
  // of the other registers, which are older, go ahead of it
  assign other_hot = (promote_ok & promote_hot) | (second_ok & second_hot) | (chosen_ok & chosen_hot);
  assign express_first = express_ok & !other_hot;
  assign promote_first = promote_ok & !express_first
                         & !(second_ok & second_hot & !promote_hot)
                         & !(chosen_ok & ((chosen_hot & !promote_hot) | ((chosen_hot == promote_hot) & chosen_older)));
  assign second_first = second_ok & !express_first & !promote_first & !(chosen_ok & !(second_hot & !chosen_hot));
  assign chosen_first = chosen_ok & !express_first & !promote_first & !second_first;
  assign admit = take_ready | (take_refill & refill_ready);
  assign promote_go = promote_first & admit;
  assign second_go = second_first & admit;
  assign chosen_go = chosen_first & admit;
  assign express_go = express_first & admit;

  assign promote_stays = promote_held & !promote_go;
  assign second_stays = second_held & !second_go;
  assign chosen_stays = chosen_held & !chosen_go;
  assign promote_load = promote & !(promote_stays & second_stays);
  assign promote_overflow = promote & promote_stays & second_stays;
  assign second_shift = !promote_stays & second_stays;
  assign second_load = promote_load & (promote_stays | second_stays);
  // the descriptor's promotion follows registered state only, since admission now depends on the request take; a
  // promotion refused while a register leaves is served by the request take of its container's next request
  assign promote_free = !(promote_held & second_held) | (!chosen_held & !found_any);

  always_ff @(posedge clk) begin
    if (reset) begin
      promote_held <= 1'b0;
      second_held <= 1'b0;
      chosen_older <= 1'b0;
      promote_urgent <= 1'b0;
      second_urgent <= 1'b0;
      chosen_urgent <= 1'b0;
    end else begin
      promote_held <= promote_stays | second_stays | promote_load;
      second_held <= (promote_stays & second_stays) | second_load;
      chosen_older <= (pick | promote_overflow) ? 1'b0 : (second_shift | (promote_load & !second_load)) ? chosen_stays : chosen_older;
      promote_urgent <= second_shift ? second_hot : !(promote_load & !second_load) & promote_hot;
      second_urgent <= !second_load & second_hot;
      chosen_urgent <= !(promote_overflow | pick) & chosen_hot;
    end
    if (second_shift) begin
      promote_queue_q <= second_queue;
      promote_cell_q <= second_cell;
      promote_round_q <= second_round;
      promote_double_q <= second_double;
      promote_clear_q <= second_clear;
    end else if (promote_load & !second_load) begin
      promote_queue_q <= promote_queue;
      promote_cell_q <= promote_cell;
      promote_round_q <= promote_round;
      promote_double_q <= promote_double;
      promote_clear_q <= promote_clear;
    end
    if (second_load) begin
      second_queue <= promote_queue;
      second_cell <= promote_cell;
      second_round <= promote_round;
      second_double <= promote_double;
      second_clear <= promote_clear;
    end
  end

  // express register: the request take (the take of the requested container's empty slot) is offered in its own
  // update and held here when it is not admitted then; the descriptor offers no other request take while it is held
  assign express_queue = express_held ? express_queue_q : request_take_queue;
  assign express_cell = express_held ? express_cell_q : request_take_cell;
  assign express_round = express_held ? express_round_q : request_take_round;
  assign express_double = express_held ? express_double_q : request_take_double;
  assign express_clear = express_held ? express_clear_q : request_take_clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      express_held <= 1'b0;
    end else begin
      express_held <= (express_held | request_take_valid) & !express_go;
    end
    if (!express_held) begin
      express_queue_q <= request_take_queue;
      express_cell_q <= request_take_cell;
      express_round_q <= request_take_round;
      express_double_q <= request_take_double;
      express_clear_q <= request_take_clear;
    end
  end

  // other takes: class 0 slots first, round robin over the containers, one cycle ahead of admission
  // a request take is passed to the descriptor as the pick of its cycle, so the arbiter then waits
  assign rotation = !(|slot_request);
  assign requests = (rotation ? rotation_request : slot_request) & ~(choose_valid ? (64'd1 << choose_container) : 64'd0);
  assign above = requests & ~((64'd2 << last) - 64'd1);

  always_comb begin
    found_above = 1'b0;
    index_above = '0;
    found_any = 1'b0;
    index_any = '0;
    for (int index = 63; index >= 0; index--) begin
      if (above[index]) begin
        found_above = 1'b1;
        index_above = 6'(index);
      end
      if (requests[index]) begin
        found_any = 1'b1;
        index_any = 6'(index);
      end
    end
  end

  assign winner = found_above ? index_above : index_any;
  assign pick = found_any & (!chosen_held | chosen_go) & !request_take_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      chosen_held <= 1'b0;
      choose_valid <= 1'b0;
      last <= '0;
    end else begin
      chosen_held <= pick | promote_overflow | (chosen_held & !chosen_go);
      choose_valid <= pick | request_take_valid;
      if (pick) begin
        last <= winner;
      end
    end
    if (promote_overflow) begin
      chosen_queue <= promote_queue;
      chosen_cell <= promote_cell;
      chosen_round <= promote_round;
      chosen_double <= promote_double;
      chosen_clear <= promote_clear;
    end else if (pick) begin
      chosen_queue <= {winner, rotation ? rotation_class[2 * winner +: 2] : 2'd0};
      chosen_cell <= rotation ? rotation_cell[9 * winner +: 9] : slot_cell[9 * winner +: 9];
      chosen_round <= rotation & rotation_round[winner];
      chosen_double <= rotation & rotation_double[winner];
      chosen_clear <= rotation & !rotation_keep[winner];
    end
    if (request_take_valid) begin
      choose_container <= request_take_queue[7:2];
      choose_rotation <= request_take_queue[1:0] != 2'd0;
      choose_class <= request_take_queue[1:0];
      choose_skip <= request_take_skip;
    end else if (pick) begin
      choose_container <= winner;
      choose_rotation <= rotation;
      choose_class <= rotation ? rotation_class[2 * winner +: 2] : 2'd0;
      choose_skip <= rotation ? rotation_skip[3 * winner +: 3] : 3'd0;
    end
  end

  // the queue manager admits the take that is not blocked by a look-ahead of its macro
  assign take_valid = promote_ok | second_ok | chosen_ok | express_ok;
  assign take_queue = express_first ? express_queue : promote_first ? promote_queue_q : second_first ? second_queue : chosen_queue;
  assign take_cell = express_first ? express_cell : promote_first ? promote_cell_q : second_first ? second_cell : chosen_cell;
  assign take_round = express_first ? express_round : promote_first ? promote_round_q : second_first ? second_round : chosen_round;
  assign take_double = express_first ? express_double : promote_first ? promote_double_q : second_first ? second_double : chosen_double;
  assign take_clear = express_first ? express_clear : promote_first ? promote_clear_q : second_first ? second_clear : chosen_clear;

  // an urgent take may read past another queue's write in the queue manager
  assign take_refill = (promote_first & promote_hot) | (second_first & second_hot) | (chosen_first & chosen_hot) | express_first;
  assign refill_queue = take_queue;

endmodule
