// ============================================================================
// mutant_compare_tb.sv
// RTL top against a mutant top under random test inputs
// ============================================================================

`timescale 1ns/1ps

module mutant_compare_tb;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    // One cycle in reset_rate drops rst_n for one cycle, and one in scan_rate
    // raises scan_en. A scan_rate of 0 keeps scan_en low.
    integer seed;
    integer cycles;
    integer reset_rate;
    integer scan_rate;
    integer decision_rate;
    integer test_mode_value;

    initial begin
        if (!$value$plusargs("seed=%d", seed))                   seed            = 1;
        if (!$value$plusargs("cycles=%d", cycles))               cycles          = 20000;
        if (!$value$plusargs("reset_rate=%d", reset_rate))       reset_rate      = 40;
        if (!$value$plusargs("scan_rate=%d", scan_rate))         scan_rate       = 4;
        if (!$value$plusargs("decision_rate=%d", decision_rate)) decision_rate   = 5;
        if (!$value$plusargs("test_mode=%d", test_mode_value))   test_mode_value = 1;
    end

    // ------------------------------------------------------------------------
    // Designs
    // ------------------------------------------------------------------------

    reg         clk         = 1'b0;
    reg         pclk        = 1'b0;
    reg         rst_n       = 1'b0;
    reg         presetn     = 1'b0;
    reg         smp_valid   = 1'b0;
    reg  [31:0] smp_data    = 32'd0;
    reg         dec_valid   = 1'b0;
    reg  [3:0]  dec_bits    = 4'd0;
    reg         scan_en     = 1'b0;
    reg         test_mode   = 1'b0;
    reg  [15:0] scan_in     = 16'd0;

    reg         apb_psel    = 1'b0;
    reg         apb_penable = 1'b0;
    reg         apb_pwrite  = 1'b0;
    reg  [11:0] apb_paddr   = 12'd0;
    reg  [31:0] apb_pwdata  = 32'd0;

    wire [355:0] gold_outputs;
    wire [355:0] mutant_outputs;

    npml gold (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .smp_valid   (smp_valid),
        .smp_data    (smp_data),
        .dec_valid   (dec_valid),
        .dec_bits    (dec_bits),
        .upd_valid   (gold_outputs[3:0]),
        .upd_cond    (gold_outputs[19:4]),
        .upd_tap     (gold_outputs[139:20]),
        .upd_bias    (gold_outputs[179:140]),
        .upd_mae     (gold_outputs[219:180]),
        .upd_target  (gold_outputs[249:220]),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (gold_outputs[281:250]),
        .apb_pready  (gold_outputs[282]),
        .apb_pslverr (gold_outputs[283]),
        .irq         (gold_outputs[284]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (gold_outputs[300:285])
    );

    npml_mutant mutant (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .smp_valid   (smp_valid),
        .smp_data    (smp_data),
        .dec_valid   (dec_valid),
        .dec_bits    (dec_bits),
        .upd_valid   (mutant_outputs[3:0]),
        .upd_cond    (mutant_outputs[19:4]),
        .upd_tap     (mutant_outputs[139:20]),
        .upd_bias    (mutant_outputs[179:140]),
        .upd_mae     (mutant_outputs[219:180]),
        .upd_target  (mutant_outputs[249:220]),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (mutant_outputs[281:250]),
        .apb_pready  (mutant_outputs[282]),
        .apb_pslverr (mutant_outputs[283]),
        .irq         (mutant_outputs[284]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (mutant_outputs[300:285])
    );

    assign gold_outputs[355:301]   = 55'd0;
    assign mutant_outputs[355:301] = 55'd0;

    // ------------------------------------------------------------------------
    // Clocks and stimulus
    // ------------------------------------------------------------------------

    always #0.5 clk  = !clk;
    always #5   pclk = !pclk;

    reg     comparing = 1'b0;
    integer cycle     = 0;

    always @(negedge clk) begin
        cycle     <= cycle + 1;
        smp_valid <= $unsigned($random(seed)) % 4 != 0;
        smp_data  <= $random(seed);
        dec_valid <= $unsigned($random(seed)) % decision_rate == 0;
        dec_bits  <= $random(seed);
        if (comparing) begin
            rst_n   <= $unsigned($random(seed)) % reset_rate != 0;
            scan_en <= scan_rate != 0 && $unsigned($random(seed)) % scan_rate == 0;
        end
    end

    // ------------------------------------------------------------------------
    // Comparison
    // ------------------------------------------------------------------------

    integer lane_apart = 0;

    always @(posedge clk) begin
        if (comparing && gold.lane[2].u_lane.delta_tap !== mutant.lane[2].u_lane.delta_tap)
            lane_apart <= lane_apart + 1;
    end

    always @(posedge clk) begin
        if (comparing && gold_outputs !== mutant_outputs) begin
            $display("DIFFERENCE at cycle %0d: upd_valid %h / %h, upd_target %h / %h, apb_prdata %h / %h",
                     cycle, gold_outputs[3:0], mutant_outputs[3:0], gold_outputs[249:220],
                     mutant_outputs[249:220], gold_outputs[281:250], mutant_outputs[281:250]);
            $finish;
        end
    end

    // ------------------------------------------------------------------------
    // Adaptation
    // ------------------------------------------------------------------------

    // Every core reset clears the control register, so it is written again
    // and again, with adaptation and all fields enabled.
    initial begin
        wait (presetn);
        forever begin
            @(posedge pclk);
            apb_psel    <= 1'b1;
            apb_pwrite  <= 1'b1;
            apb_paddr   <= 12'h004;
            apb_pwdata  <= 32'h0000_001F;
            @(posedge pclk);
            apb_penable <= 1'b1;
            @(posedge pclk);
            while (!gold.apb_pready)
                @(posedge pclk);
            apb_psel    <= 1'b0;
            apb_penable <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    integer updates = 0;

    always @(posedge clk) begin
        if (comparing && gold.cfg_adapt_en && gold.write_valid)
            updates <= updates + 1;
    end

    initial begin
        repeat (100) @(posedge clk);
        presetn = 1'b1;
        rst_n   = 1'b1;
        repeat (100) @(posedge clk);
        test_mode = test_mode_value;
        comparing = 1'b1;
        repeat (cycles) @(posedge clk);
        $display("SAME for %0d cycles, %0d adapting writes, lane 2 delta registers apart in %0d",
                 cycles, updates, lane_apart);
        $finish;
    end

endmodule
