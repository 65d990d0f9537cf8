Sign-off S2: crossings and structure
====================================

The first crossing search on run 11's layout found 1,303 crossings without a listed scheme. They were listed in
the sign-off configuration with their reasons: the three reset synchronizers, the Gray pointers of the ingress
and credit FIFOs, the register handshake, and the data held behind each of them (sideband entries, credit
messages, request fields and read data). Structure failed on 18 unread inputs, the upper bits of csr_wdata,
which no register field uses; they are listed with that reason.

The second search left one fault of the design:

.. code-block:: text

   fail unlisted/func: 4 crossings with no [[crossing]] entry: u_queue_manager.ingress_open (core_clk) to
   u_ingress.u_enable_sync.meta_stage (pkt_clk), u_queue_manager.step[2] (core_clk) to
   u_ingress.u_enable_sync.meta_stage (pkt_clk)

The ingress enable was formed from two core registers by logic in front of the synchronizer, so its first stage
could see a glitch. The fix is to register the enable in the core domain and synchronize that register alone.
