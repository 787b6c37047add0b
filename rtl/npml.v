// ============================================================================
// npml.v
// Noise predictor and target adaptation engine, top level
// ============================================================================

module npml #(
    parameter CONDITIONS = 16
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         presetn,

    input  wire         smp_valid,
    input  wire [31:0]  smp_data,
    input  wire         dec_valid,
    input  wire [3:0]   dec_bits,

    output wire [3:0]   upd_valid,
    output wire [15:0]  upd_cond,
    output wire [119:0] upd_tap,
    output wire [39:0]  upd_bias,
    output wire [39:0]  upd_mae,
    output wire [29:0]  upd_target,

    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,
    output wire         irq,

    input  wire         scan_en,
    input  wire         test_mode,
    // The chains are stitched after placement
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]  scan_out
);

    assign scan_out = 16'd0;

    // ------------------------------------------------------------------------
    // Interconnect
    // ------------------------------------------------------------------------

    wire                    reset;
    wire                    request_ready;

    wire                    group_valid;
    wire [3:0]              group_bits;
    wire [31:0]             group_samples;
    wire                    event_align;

    wire                    cfg_adapt_en;
    wire                    cfg_tap_en;
    wire                    cfg_bias_en;
    wire                    cfg_mae_en;
    wire                    cfg_target_en;
    wire [4:0]              cfg_mu_tap;
    wire [4:0]              cfg_mu_bias;
    wire [4:0]              cfg_mu_mae;
    wire [4:0]              cfg_mu_target;
    wire [63:0]             cfg_map;
    wire [7:0]              cfg_delay;

    wire                    apb_request;
    wire [9:0]              apb_address;
    wire                    apb_write;
    wire [31:0]             apb_wdata;
    wire                    apb_ack;
    wire [31:0]             apb_rdata;
    wire                    apb_slverr;
    wire                    irq_level;

    wire                    request_row_write;
    wire [2:0]              request_target_write;
    wire                    request_command;
    wire [3:0]              request_row;
    wire [4:0]              request_fields;
    wire [19:0]             request_value;
    wire [1:0]              request_op;
    wire [4:0]              request_context;
    wire                    command_busy;
    wire                    command_done;

    wire [3:0]              maint_read_row;
    wire [99:0]             maint_read_data;
    wire                    maint_write;
    wire [3:0]              maint_write_row;
    wire [4:0]              maint_write_fields;
    wire [99:0]             maint_write_data;
    wire [2:0]              target_write;
    wire [59:0]             target_write_data;
    wire                    refresh_step;
    wire [1:0]              refresh_group;
    wire                    adapt_hold;

    wire [59:0]             target;
    wire                    target_saturate;
    wire                    target_update;
    wire                    row_update;
    wire                    event_adapt;
    wire                    event_saturate;

    wire [15:0]             row_cond;
    wire [399:0]            row_data;

    // Lane 0 keeps no history and lane 3 forwards no error, so those slices
    // are constant. The lanes advance together and lane 0's valids are used.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]              bit_last;
    wire [47:0]             error_now;
    wire [47:0]             error_last;
    wire [47:0]             magnitude_now;
    wire [3:0]              negative_now;
    wire [47:0]             magnitude_last;
    wire [3:0]              negative_last;
    wire [3:0]              step_valid;
    wire [3:0]              delta_valid;
    /* verilator lint_on UNUSEDSIGNAL */

    wire [15:0]             delta_cond;
    wire [4*69-1:0]         delta_tap;
    wire [4*18-1:0]         delta_mae;
    wire [3:0]              delta_bias_negative;
    wire [11:0]             delta_target_negative;

    wire                    write_valid;
    wire [3:0]              write_slots;
    wire [15:0]             write_cond;
    wire [4*CONDITIONS-1:0] write_rows;
    wire [4*63-1:0]         write_tap;
    wire [4*21-1:0]         write_bias;
    wire [4*20-1:0]         write_mae;
    wire [62:0]             target_delta;

    wire [15:0]             east_read_row;
    wire [219:0]            east_read_data;

    // ------------------------------------------------------------------------
    // Reset, APB and control
    // ------------------------------------------------------------------------

    // The core reset outlasts the APB side's watch of rst_n, so that a
    // request raised before the watch shows a short pulse is dropped before
    // the core can take it.
    npml_reset_sync #(
        .STAGES     (2),
        .STRETCH    (63)
    ) u_reset_sync (
        .clk        (clk),
        .reset_n_in (rst_n),
        .test_mode  (test_mode),
        .reset      (reset)
    );

    npml_apb #(
        .CONDITIONS  (CONDITIONS)
    ) u_apb (
        .pclk             (pclk),
        .presetn          (presetn),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .apb_psel         (apb_psel),
        .apb_penable      (apb_penable),
        .apb_pwrite       (apb_pwrite),
        .apb_paddr        (apb_paddr),
        .apb_pwdata       (apb_pwdata),
        .apb_prdata       (apb_prdata),
        .apb_pready       (apb_pready),
        .apb_pslverr      (apb_pslverr),
        .irq              (irq),
        .apb_request      (apb_request),
        .apb_address      (apb_address),
        .apb_write        (apb_write),
        .apb_wdata        (apb_wdata),
        .apb_ack          (apb_ack),
        .apb_rdata        (apb_rdata),
        .apb_slverr       (apb_slverr),
        .irq_level        (irq_level),
        .core_ready       (request_ready)
    );

    npml_regs #(
        .CONDITIONS           (CONDITIONS)
    ) u_regs (
        .clk                  (clk),
        .reset                (reset),
        .scan_en              (scan_en),
        .apb_request          (apb_request),
        .apb_address          (apb_address),
        .apb_write            (apb_write),
        .apb_wdata            (apb_wdata),
        .apb_ack              (apb_ack),
        .apb_rdata            (apb_rdata),
        .apb_slverr           (apb_slverr),
        .irq_level            (irq_level),
        .request_ready        (request_ready),
        .cfg_adapt_en         (cfg_adapt_en),
        .cfg_tap_en           (cfg_tap_en),
        .cfg_bias_en          (cfg_bias_en),
        .cfg_mae_en           (cfg_mae_en),
        .cfg_target_en        (cfg_target_en),
        .cfg_mu_tap           (cfg_mu_tap),
        .cfg_mu_bias          (cfg_mu_bias),
        .cfg_mu_mae           (cfg_mu_mae),
        .cfg_mu_target        (cfg_mu_target),
        .cfg_map              (cfg_map),
        .cfg_delay            (cfg_delay),
        .event_align          (event_align),
        .event_adapt          (event_adapt),
        .event_saturate       (event_saturate),
        .maint_read_data      (maint_read_data),
        .target               (target),
        .command_busy         (command_busy),
        .command_done         (command_done),
        .request_row_write    (request_row_write),
        .request_target_write (request_target_write),
        .request_command      (request_command),
        .request_row          (request_row),
        .request_fields       (request_fields),
        .request_value        (request_value),
        .request_op           (request_op),
        .request_context      (request_context)
    );

    npml_context #(
        .CONDITIONS           (CONDITIONS)
    ) u_context (
        .clk                  (clk),
        .reset                (reset),
        .scan_en              (scan_en),
        .request_row_write    (request_row_write),
        .request_target_write (request_target_write),
        .request_command      (request_command),
        .request_row          (request_row),
        .request_fields       (request_fields),
        .request_value        (request_value),
        .request_op           (request_op),
        .request_context      (request_context),
        .maint_read_row       (maint_read_row),
        .maint_read_data      (maint_read_data),
        .target               (target),
        .maint_write          (maint_write),
        .maint_write_row      (maint_write_row),
        .maint_write_fields   (maint_write_fields),
        .maint_write_data     (maint_write_data),
        .target_write         (target_write),
        .target_write_data    (target_write_data),
        .refresh_step         (refresh_step),
        .refresh_group        (refresh_group),
        .adapt_hold           (adapt_hold),
        .command_busy         (command_busy),
        .command_done         (command_done)
    );

    // ------------------------------------------------------------------------
    // History buffer
    // ------------------------------------------------------------------------

    npml_history u_history (
        .clk           (clk),
        .reset         (reset),
        .smp_valid     (smp_valid),
        .smp_data      (smp_data),
        .dec_valid     (dec_valid),
        .dec_bits      (dec_bits),
        .cfg_delay     (cfg_delay),
        .group_valid   (group_valid),
        .group_bits    (group_bits),
        .group_samples (group_samples),
        .event_align   (event_align)
    );

    // ------------------------------------------------------------------------
    // Error lanes
    // ------------------------------------------------------------------------

    // Lane j takes the bits and errors of samples k-1 to k-3 from lanes j-1
    // to j-3 of its own group, and from lanes j+3 to j+1 of the last
    // processed group where that index falls below lane 0.
    wire [3:0]  lane_bit_prev1;
    wire [3:0]  lane_bit_prev2;
    wire [3:0]  lane_bit_prev3;
    wire [47:0] lane_error_prev1;
    wire [47:0] lane_error_prev2;
    wire [47:0] lane_error_prev3;
    wire [47:0] lane_magnitude_prev1;
    wire [47:0] lane_magnitude_prev2;
    wire [47:0] lane_magnitude_prev3;
    wire [3:0]  lane_negative_prev1;
    wire [3:0]  lane_negative_prev2;
    wire [3:0]  lane_negative_prev3;

    assign lane_bit_prev1 = {group_bits[2],     group_bits[1],     group_bits[0],     bit_last[3]};
    assign lane_bit_prev2 = {group_bits[1],     group_bits[0],     bit_last[3],       bit_last[2]};
    assign lane_bit_prev3 = {group_bits[0],     bit_last[3],       bit_last[2],       bit_last[1]};

    assign lane_error_prev1 = {error_now[35:24], error_now[23:12],  error_now[11:0],   error_last[47:36]};
    assign lane_error_prev2 = {error_now[23:12], error_now[11:0],   error_last[47:36], error_last[35:24]};
    assign lane_error_prev3 = {error_now[11:0],  error_last[47:36], error_last[35:24], error_last[23:12]};

    assign lane_magnitude_prev1 = {magnitude_now[35:24], magnitude_now[23:12],  magnitude_now[11:0],   magnitude_last[47:36]};
    assign lane_magnitude_prev2 = {magnitude_now[23:12], magnitude_now[11:0],   magnitude_last[47:36], magnitude_last[35:24]};
    assign lane_magnitude_prev3 = {magnitude_now[11:0],  magnitude_last[47:36], magnitude_last[35:24], magnitude_last[23:12]};

    assign lane_negative_prev1 = {negative_now[2],  negative_now[1],  negative_now[0],  negative_last[3]};
    assign lane_negative_prev2 = {negative_now[1],  negative_now[0],  negative_last[3], negative_last[2]};
    assign lane_negative_prev3 = {negative_now[0],  negative_last[3], negative_last[2], negative_last[1]};

    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : lane
            npml_lane #(
                .LANE                  (j)
            ) u_lane (
                .clk                   (clk),
                .reset                 (reset),
                .scan_en               (scan_en),
                .group_valid           (group_valid),
                .sample                (group_samples[8*j +: 8]),
                .bit_now               (group_bits[j]),
                .bit_prev1             (lane_bit_prev1[j]),
                .bit_prev2             (lane_bit_prev2[j]),
                .bit_prev3             (lane_bit_prev3[j]),
                .cfg_map               (cfg_map),
                .target                (target),
                .bit_last              (bit_last[j]),
                .row_cond              (row_cond[4*j +: 4]),
                .row_data              (row_data[100*j +: 100]),
                .error_now             (error_now[12*j +: 12]),
                .error_last            (error_last[12*j +: 12]),
                .error_prev1           (lane_error_prev1[12*j +: 12]),
                .error_prev2           (lane_error_prev2[12*j +: 12]),
                .error_prev3           (lane_error_prev3[12*j +: 12]),
                .magnitude_now         (magnitude_now[12*j +: 12]),
                .negative_now          (negative_now[j]),
                .magnitude_last        (magnitude_last[12*j +: 12]),
                .negative_last         (negative_last[j]),
                .magnitude_prev1       (lane_magnitude_prev1[12*j +: 12]),
                .magnitude_prev2       (lane_magnitude_prev2[12*j +: 12]),
                .magnitude_prev3       (lane_magnitude_prev3[12*j +: 12]),
                .negative_prev1        (lane_negative_prev1[j]),
                .negative_prev2        (lane_negative_prev2[j]),
                .negative_prev3        (lane_negative_prev3[j]),
                .cfg_mu_tap            (cfg_mu_tap),
                .cfg_mu_mae            (cfg_mu_mae),
                .step_valid            (step_valid[j]),
                .delta_valid           (delta_valid[j]),
                .delta_cond            (delta_cond[4*j +: 4]),
                .delta_tap             (delta_tap[69*j +: 69]),
                .delta_mae             (delta_mae[18*j +: 18]),
                .delta_bias_negative   (delta_bias_negative[j]),
                .delta_target_negative (delta_target_negative[3*j +: 3])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Merge, coefficient file, target and update bus
    // ------------------------------------------------------------------------

    // The four lanes advance together, so lane 0's valids stand for the group
    npml_merge #(
        .CONDITIONS            (CONDITIONS)
    ) u_merge (
        .clk                   (clk),
        .reset                 (reset),
        .scan_en               (scan_en),
        .step_valid            (step_valid[0]),
        .cfg_mu_bias           (cfg_mu_bias),
        .cfg_mu_target         (cfg_mu_target),
        .delta_valid           (delta_valid[0]),
        .delta_cond            (delta_cond),
        .delta_tap             (delta_tap),
        .delta_mae             (delta_mae),
        .delta_bias_negative   (delta_bias_negative),
        .delta_target_negative (delta_target_negative),
        .write_valid           (write_valid),
        .write_slots           (write_slots),
        .write_cond            (write_cond),
        .write_rows            (write_rows),
        .write_tap             (write_tap),
        .write_bias            (write_bias),
        .write_mae             (write_mae),
        .target_delta          (target_delta)
    );

    npml_coef_file #(
        .CONDITIONS         (CONDITIONS)
    ) u_coef_file (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .cfg_adapt_en       (cfg_adapt_en),
        .cfg_tap_en         (cfg_tap_en),
        .cfg_bias_en        (cfg_bias_en),
        .cfg_mae_en         (cfg_mae_en),
        .cfg_target_en      (cfg_target_en),
        .adapt_hold         (adapt_hold),
        .write_valid        (write_valid),
        .write_rows         (write_rows),
        .write_tap          (write_tap),
        .write_bias         (write_bias),
        .write_mae          (write_mae),
        .target_saturate    (target_saturate),
        .row_update         (row_update),
        .target_update      (target_update),
        .event_adapt        (event_adapt),
        .event_saturate     (event_saturate),
        .lane_read_row      (row_cond),
        .lane_read_data     (row_data),
        .east_read_row      (east_read_row),
        .east_read_data     (east_read_data),
        .maint_read_row     (maint_read_row),
        .maint_read_data    (maint_read_data),
        .maint_write        (maint_write),
        .maint_write_row    (maint_write_row),
        .maint_write_fields (maint_write_fields),
        .maint_write_data   (maint_write_data)
    );

    npml_target u_target (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .target_update     (target_update),
        .target_delta      (target_delta),
        .target_write      (target_write),
        .target_write_data (target_write_data),
        .target            (target),
        .target_saturate   (target_saturate)
    );

    npml_east #(
        .CONDITIONS      (CONDITIONS)
    ) u_east (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .row_update      (row_update),
        .write_slots     (write_slots),
        .write_cond      (write_cond),
        .maint_write     (maint_write),
        .maint_write_row (maint_write_row),
        .refresh_step    (refresh_step),
        .refresh_group   (refresh_group),
        .east_read_row   (east_read_row),
        .east_read_data  (east_read_data),
        .target_high     ({target[59:49], target[39:29], target[19:9]}),
        .upd_valid       (upd_valid),
        .upd_cond        (upd_cond),
        .upd_tap         (upd_tap),
        .upd_bias        (upd_bias),
        .upd_mae         (upd_mae),
        .upd_target      (upd_target)
    );

endmodule
