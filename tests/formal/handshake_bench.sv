// ============================================================================
// handshake_bench.sv
// APB slave and register handshake across two clocks
// ============================================================================

// CLK_HALF and PCLK_HALF fix each clock's half period in global steps. At 0
// (the default) a clock may toggle at any step, so every interleaving of the
// two clocks is open.
`ifndef CLK_HALF
`define CLK_HALF 0
`endif
`ifndef PCLK_HALF
`define PCLK_HALF 0
`endif
`ifndef BOUND
`define BOUND 32
`endif

module handshake_bench (
    input  wire         clk_toggle,
    input  wire         pclk_toggle,
    input  wire         rst_n_next,
    input  wire         presetn_next,
    input  wire [4:0]   crossing_late,
    input  wire [1:0]   release_late,

    input  wire         psel,
    input  wire         penable,
    input  wire         pwrite,
    input  wire [11:0]  paddr,
    input  wire [31:0]  pwdata,

    input  wire         event_align,
    input  wire         event_adapt,
    input  wire         event_saturate,
    input  wire [99:0]  maint_read_data,
    input  wire [59:0]  target,
    input  wire         command_busy,
    input  wire         command_done
);

    localparam CLK_HALF  = `CLK_HALF;
    localparam PCLK_HALF = `PCLK_HALF;
    localparam BOUND     = `BOUND;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    wire clk;
    wire pclk;
    wire clk_last;
    wire pclk_last;
    wire rst_n;
    wire presetn;
    wire rst_n_last;

    handshake_delay #(.FREE(1)) u_clk        (.d (clk ^ clk_toggle),   .q (clk));
    handshake_delay #(.FREE(1)) u_pclk       (.d (pclk ^ pclk_toggle), .q (pclk));
    handshake_delay #(.FREE(1)) u_clk_last   (.d (clk),                .q (clk_last));
    handshake_delay #(.FREE(1)) u_pclk_last  (.d (pclk),               .q (pclk_last));
    handshake_delay #(.FREE(1)) u_rst_n      (.d (rst_n_next),         .q (rst_n));
    handshake_delay #(.FREE(1)) u_presetn    (.d (presetn_next),       .q (presetn));
    handshake_delay #(.FREE(1)) u_rst_n_last (.d (rst_n),              .q (rst_n_last));

    wire clk_edge  = clk & !clk_last;
    wire pclk_edge = pclk & !pclk_last;

    // Fixed ratio, with the phase left open
    wire [6:0] clk_phase;
    wire [6:0] pclk_phase;

    handshake_delay #(.WIDTH(7), .FREE(1)) u_clk_phase
        (.d (clk_toggle ? 7'd0 : clk_phase + 7'd1), .q (clk_phase));
    handshake_delay #(.WIDTH(7), .FREE(1)) u_pclk_phase
        (.d (pclk_toggle ? 7'd0 : pclk_phase + 7'd1), .q (pclk_phase));

    always @(*) begin
        if (CLK_HALF != 0 && PCLK_HALF != 0) begin
            assume (clk_phase < CLK_HALF);
            assume (pclk_phase < PCLK_HALF);
            assume (clk_toggle == (clk_phase == CLK_HALF - 1));
            assume (pclk_toggle == (pclk_phase == PCLK_HALF - 1));
        end
    end

    // Test mode is set for a test and held. Scan shift is left out, because
    // its flops form scan chains to which no property of the handshake
    // applies, so scan_en stays low as in capture.
    wire test_mode;

`ifdef TEST_MODE
    handshake_delay #(.FREE(1)) u_test_mode (.d (test_mode), .q (test_mode));
`else
    assign test_mode = 1'b0;
`endif

    // Synchronizers that always resolve on time
`ifdef ON_TIME
    always @(*) begin
        assume (crossing_late == 5'd0);
        assume (release_late == 2'd0);
    end
`endif

    // Each synchronizer of rst_n may see its release one step late, as a
    // recovery violation lets the first stage resolve late.
    wire rst_n_core  = rst_n & (rst_n_last | !release_late[0]);
    wire rst_n_watch = rst_n & (rst_n_last | !release_late[1]);

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    wire        reset;
    wire        apb_request;
    wire [9:0]  apb_address;
    wire        apb_write;
    wire [31:0] apb_wdata;
    wire        apb_ack;
    wire [31:0] apb_rdata;
    wire        apb_slverr;
    wire        irq_level;
    wire        request_ready;
    wire [31:0] prdata;
    wire        pready;
    wire        pslverr;
    wire        irq;

    wire        core_down;
    wire        core_down_ack;
    wire        core_held;

    // Crossings, each of which may resolve one step late
    wire apb_request_last;
    wire apb_ack_last;
    wire request_ready_last;
    wire core_down_last;
    wire core_down_ack_last;

    handshake_delay u_request_last  (.d (apb_request),   .q (apb_request_last));
    handshake_delay u_ack_last      (.d (apb_ack),       .q (apb_ack_last));
    handshake_delay u_ready_last    (.d (request_ready), .q (request_ready_last));
    handshake_delay u_down_last     (.d (core_down),     .q (core_down_last));
    handshake_delay u_down_ack_last (.d (core_down_ack), .q (core_down_ack_last));

    wire request_crossed  = crossing_late[0] ? apb_request_last   : apb_request;
    wire ack_crossed      = crossing_late[1] ? apb_ack_last       : apb_ack;
    wire ready_crossed    = crossing_late[2] ? request_ready_last : request_ready;
    wire down_crossed     = crossing_late[3] ? core_down_last     : core_down;
    wire down_ack_crossed = crossing_late[4] ? core_down_ack_last : core_down_ack;

    npml_reset_sync #(
        .STAGES     (2),
        .HANDSHAKE  (1)
    ) u_reset_sync (
        .clk        (clk),
        .reset_n_in (rst_n_core),
        .test_mode  (test_mode),
        .down_ack   (down_ack_crossed),
        .down       (core_down),
        .held       (core_held),
        .reset      (reset)
    );

    npml_apb u_apb (
        .pclk          (pclk),
        .presetn       (presetn),
        .rst_n         (rst_n_watch),
        .test_mode     (test_mode),
        .apb_psel      (psel),
        .apb_penable   (penable),
        .apb_pwrite    (pwrite),
        .apb_paddr     (paddr),
        .apb_pwdata    (pwdata),
        .apb_prdata    (prdata),
        .apb_pready    (pready),
        .apb_pslverr   (pslverr),
        .irq           (irq),
        .apb_request   (apb_request),
        .apb_address   (apb_address),
        .apb_write     (apb_write),
        .apb_wdata     (apb_wdata),
        .apb_ack       (ack_crossed),
        .apb_rdata     (apb_rdata),
        .apb_slverr    (apb_slverr),
        .irq_level     (irq_level),
        .core_ready    (ready_crossed),
        .core_down     (down_crossed),
        .core_down_ack (core_down_ack)
    );

    npml_regs u_regs (
        .clk                  (clk),
        .reset                (reset),
        .reset_held           (core_held),
        .scan_en              (1'b0),
        .apb_request          (request_crossed),
        .apb_address          (apb_address),
        .apb_write            (apb_write),
        .apb_wdata            (apb_wdata),
        .apb_ack              (apb_ack),
        .apb_rdata            (apb_rdata),
        .apb_slverr           (apb_slverr),
        .irq_level            (irq_level),
        .request_ready        (request_ready),
        .cfg_adapt_en         (),
        .cfg_tap_en           (),
        .cfg_bias_en          (),
        .cfg_mae_en           (),
        .cfg_target_en        (),
        .cfg_mu_tap           (),
        .cfg_mu_bias          (),
        .cfg_mu_mae           (),
        .cfg_mu_target        (),
        .cfg_map              (),
        .cfg_delay            (),
        .event_align          (event_align),
        .event_adapt          (event_adapt),
        .event_saturate       (event_saturate),
        .maint_read_data      (maint_read_data),
        .target               (target),
        .command_busy         (command_busy),
        .command_done         (command_done),
        .request_row_write    (),
        .request_target_write (),
        .request_command      (),
        .request_row          (),
        .request_fields       (),
        .request_value        (),
        .request_op           (),
        .request_context      ()
    );

    // ------------------------------------------------------------------------
    // Previous step
    // ------------------------------------------------------------------------

    wire        access = u_regs.access;
    wire        request_seen  = u_regs.request_seen;
    wire        response_open = u_apb.ack_seen & !u_apb.preset & !u_apb.abandoned & apb_request & !pready;
    wire        access_last;
    wire        reset_last;
    wire        pready_last;
    wire        psel_last;
    wire        pwrite_last;
    wire [11:0] paddr_last;
    wire [31:0] pwdata_last;
    wire [9:0]  address_last;
    wire        write_last;
    wire [31:0] wdata_last;
    wire [31:0] rdata_last;
    wire        slverr_last;
    wire        response_open_last;
    wire        refused_open = u_apb.abandoned & u_apb.core_in_reset & psel & (paddr[11:2] != 10'd0);
    wire        refused_open_last;

    handshake_delay       u_access_last   (.d (access),        .q (access_last));
    handshake_delay       u_reset_last    (.d (reset),         .q (reset_last));
    handshake_delay       u_pready_last   (.d (pready),        .q (pready_last));
    handshake_delay       u_psel_last     (.d (psel),          .q (psel_last));
    handshake_delay       u_pwrite_last   (.d (pwrite),        .q (pwrite_last));
    handshake_delay #(12) u_paddr_last    (.d (paddr),         .q (paddr_last));
    handshake_delay #(32) u_pwdata_last   (.d (pwdata),        .q (pwdata_last));
    handshake_delay #(10) u_address_last  (.d (apb_address),   .q (address_last));
    handshake_delay       u_write_last    (.d (apb_write),     .q (write_last));
    handshake_delay #(32) u_wdata_last    (.d (apb_wdata),     .q (wdata_last));
    handshake_delay #(32) u_rdata_last    (.d (apb_rdata),     .q (rdata_last));
    handshake_delay       u_slverr_last   (.d (apb_slverr),    .q (slverr_last));
    handshake_delay       u_response_last (.d (response_open), .q (response_open_last));
    handshake_delay       u_refused_last  (.d (refused_open),  .q (refused_open_last));

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------

    wire performed    = clk_edge & access_last;
    wire request_rise = apb_request & !apb_request_last;
    wire request_fall = !apb_request & apb_request_last;
    wire ready_rise   = pready & !pready_last;
    wire id_end       = ready_rise & !apb_request_last & (paddr_last[11:2] == 10'd0);

    // ------------------------------------------------------------------------
    // Power-up
    // ------------------------------------------------------------------------

    // Both resets are held until clk has had four edges and pclk five more
    // after them, so that the watch has dropped any request left from
    // power-up and every synchronizer holds a defined value.
    wire [2:0] clk_count;
    wire [2:0] pclk_count;
    wire       powered = (pclk_count == 3'd5);

    wire [2:0] clk_count_next  = (clk_edge && clk_count != 3'd4) ? clk_count + 3'd1 : clk_count;
    wire [2:0] pclk_count_next = (pclk_edge && clk_count == 3'd4 && pclk_count != 3'd5)
                               ? pclk_count + 3'd1 : pclk_count;

    handshake_delay #(3) u_clk_count  (.d (clk_count_next),  .q (clk_count));
    handshake_delay #(3) u_pclk_count (.d (pclk_count_next), .q (pclk_count));

    always @(*) begin
        if (!powered)
            assume (!rst_n && !presetn);
    end

    // ------------------------------------------------------------------------
    // Request record
    // ------------------------------------------------------------------------

    // Performed counts the accesses since the request last rose, and the
    // address, data and response recorded belong to that request.
    wire        raised;
    wire [1:0]  performs;
    wire [9:0]  address_held;
    wire        write_held;
    wire [31:0] wdata_held;
    wire [31:0] rdata_held;
    wire        slverr_held;
    wire [2:0]  preset_age;
    wire        abandon_open;
    wire        core_reset_seen;

    wire [1:0] performs_total = performs + {1'b0, performed};

    wire       raised_next       = powered & (raised | request_rise);
    wire [1:0] performs_next     = !powered ? 2'd0 : request_rise ? 2'd0
                                 : (performs_total == 2'd3) ? 2'd2 : performs_total;
    wire [2:0] preset_age_next   = !presetn ? 3'd0
                                 : (pclk_edge && preset_age != 3'd7) ? preset_age + 3'd1 : preset_age;
    wire       preset_recent     = !presetn || preset_age <= 3'd3;
    wire       abandon_open_next = request_rise ? preset_recent : (abandon_open | !presetn);
    wire       core_reset_next   = request_rise ? reset : (core_reset_seen | reset);

    handshake_delay      u_raised       (.d (raised_next),       .q (raised));
    handshake_delay #(2) u_performs     (.d (performs_next),     .q (performs));
    handshake_delay #(3) u_preset_age   (.d (preset_age_next),   .q (preset_age));
    handshake_delay      u_abandon_open (.d (abandon_open_next), .q (abandon_open));
    handshake_delay      u_core_reset   (.d (core_reset_next),   .q (core_reset_seen));

    handshake_delay #(10) u_address_held (.d (request_rise ? apb_address : address_held), .q (address_held));
    handshake_delay       u_write_held   (.d (request_rise ? apb_write   : write_held),   .q (write_held));
    handshake_delay #(32) u_wdata_held   (.d (request_rise ? apb_wdata   : wdata_held),   .q (wdata_held));
    handshake_delay #(32) u_rdata_held   (.d (performed    ? apb_rdata   : rdata_held),   .q (rdata_held));
    handshake_delay       u_slverr_held  (.d (performed    ? apb_slverr  : slverr_held),  .q (slverr_held));

    // ------------------------------------------------------------------------
    // Transfer record
    // ------------------------------------------------------------------------

    // A transfer opens at the edge that samples its setup phase (P0) and
    // closes at the edge that samples pready. A presetn drop cancels it.
    wire transfer_last;
    wire transfer = !presetn ? 1'b0
                  : pclk_edge ? (transfer_last ? !pready_last : psel_last & !pready_last)
                  : transfer_last;

    handshake_delay u_transfer (.d (transfer & powered), .q (transfer_last));

    // The master holds its transfer until pready is sampled
    always @(*) begin
        if (transfer) begin
            assume (psel);
            assume (pwrite == pwrite_last);
            assume (paddr == paddr_last);
            assume (pwdata == pwdata_last);
        end
    end

    // ------------------------------------------------------------------------
    // Tester in test mode
    // ------------------------------------------------------------------------

    // The bypass takes presetn straight from the port, so a pulse that no
    // pclk edge samples cancels the master's transfer while the slave goes on
    // serving it. TEST_HOLD keeps presetn low until a pclk edge has sampled
    // it, as the tester's rule of one period of each clock implies.
`ifdef TEST_HOLD
    wire presetn_last;
    wire presetn_sampled;
    wire presetn_sampled_now = presetn_sampled | (pclk_edge & !presetn_last);

    handshake_delay #(.FREE(1)) u_presetn_last (.d (presetn), .q (presetn_last));
    handshake_delay u_presetn_sampled
        (.d (presetn_sampled_now & !(presetn_last & !presetn)), .q (presetn_sampled));

    always @(*) begin
        if (test_mode && powered && presetn && !presetn_last)
            assume (presetn_sampled_now);
    end
`endif

    // ------------------------------------------------------------------------
    // Properties
    // ------------------------------------------------------------------------

`ifndef LIVENESS
    always @(*) begin
        if (powered) begin
            // 1: one end for each request, and at most one access for it
            if (performed) begin
                assert (raised);
                assert (performs == 2'd0);
                assert (!request_rise);
                assert (address_last == address_held);
                assert (write_last == write_held);
                assert (wdata_last == wdata_held);
            end
            if (request_fall && !ready_rise)
                assert (abandon_open);
            // An abandoned request can stand from power-up, and an access
            // that the watch shows in a core reset meanwhile ends in error
            // without ending it.
            if (ready_rise && apb_request_last && !refused_open_last)
                assert (request_fall);
            if (ready_rise && apb_request_last && !request_fall)
                assert (pslverr);
            if (ready_rise)
                assert (transfer || preset_recent);

            // 2: no access in the clk reset
            if (performed)
                assert (!reset_last);

            // 3: a transfer that ends without error was performed once
            if (ready_rise && !pslverr && !id_end) begin
                assert (request_fall);
                assert (performs_total == 2'd1);
                assert (prdata == rdata_held);
                assert (!slverr_held);
            end
            if (ready_rise && request_fall && performs_total == 2'd0)
                assert (pslverr);

            // 4: qualified data
            if (request_seen && request_ready && !reset) begin
                assert (apb_address == address_last);
                assert (apb_write == write_last);
                assert (apb_wdata == wdata_last);
            end
            if (response_open || response_open_last) begin
                assert (apb_rdata == rdata_last);
                assert (apb_slverr == slverr_last);
            end
        end
    end

    // Reached cases, in test mode only when it is modelled
`ifdef TEST_MODE
    wire covered = powered & test_mode;
`else
    wire covered = powered;
`endif

    always @(*) begin
        if (covered) begin
            cover (ready_rise && request_fall && !pslverr && performs_total == 2'd1);
            cover (ready_rise && request_fall && pslverr && core_reset_seen && performs_total == 2'd0);
            cover (ready_rise && request_fall && pslverr && core_reset_seen && performs_total == 2'd1);
            cover (request_fall && !ready_rise && performs_total == 2'd0);
            cover (request_fall && !ready_rise && performs_total == 2'd1);
        end
    end

`ifdef TEST_MODE
    // A transfer that completes after a clk reset which followed power-up
    wire started;
    wire pulsed;

    handshake_delay u_started (.d (powered & (started | rst_n)),  .q (started));
    handshake_delay u_pulsed  (.d (started & (pulsed | !rst_n)),  .q (pulsed));

    always @(*) begin
        if (covered)
            cover (pulsed && !core_reset_seen && ready_rise && request_fall && !pslverr && performs_total == 2'd1);
    end
`endif
`else
    // ------------------------------------------------------------------------
    // Wait bound
    // ------------------------------------------------------------------------

    wire       slow_edge = (CLK_HALF >= PCLK_HALF) ? clk_edge : pclk_edge;
    wire [5:0] waited;
    // Counted from P0, or from the release of rst_n when it is asserted
    // during the transfer, since a raised request ends only after it
    wire [5:0] waited_next = (!transfer || !rst_n) ? 6'd0
                           : (transfer_last && slow_edge && waited != 6'd63) ? waited + 6'd1 : waited;

    handshake_delay #(6) u_waited (.d (waited_next), .q (waited));

    // The transfer ends when pready rises
    always @(*) begin
        if (powered && transfer && !pready)
            assert (waited_next < BOUND);
    end
`endif

endmodule

// Delay of a vector by one global step
module handshake_delay #(
    parameter WIDTH = 1,
    parameter FREE  = 0
) (
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    genvar i;

    generate
        for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
            if (FREE) begin : g_free
                handshake_free_step u_step (.d (d[i]), .q (q[i]));
            end else begin : g_init
                handshake_step u_step (.d (d[i]), .q (q[i]));
            end
        end
    endgenerate

endmodule
