// ============================================================================
// npml_model.sv : cycle-based reference model of the npml macro
// ============================================================================

module npml_model #(
  parameter int CONDITIONS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         smp_valid,
  input  logic [31:0]  smp_data,
  input  logic         dec_valid,
  input  logic [3:0]   dec_bits,
  output logic [3:0]   upd_valid,
  output logic [15:0]  upd_cond,
  output logic [119:0] upd_tap,
  output logic [39:0]  upd_bias,
  output logic [39:0]  upd_mae,
  output logic [29:0]  upd_target,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Pipeline stages
  // ==========================================================================

  localparam int READ_TARGET_STAGE = 1;
  localparam int READ_ROW_STAGE    = 2;
  localparam int WRITE_STAGE       = 8;
  localparam int EAST_STAGE        = 9;

  // Exponents are taken in the stage before the merge
  localparam int DELTA_STAGE       = WRITE_STAGE - 2;
  localparam int LAST_STAGE        = EAST_STAGE;

  localparam int WORDS             = (CONDITIONS + 1) / 2;
  localparam int REFRESH_STEPS     = (CONDITIONS + 3) / 4;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_DELAY       = 12'h008;
  localparam logic [11:0] ADDR_STEP        = 12'h00C;
  localparam logic [11:0] ADDR_MAP0        = 12'h010;
  localparam logic [11:0] ADDR_MAP1        = 12'h014;
  localparam logic [11:0] ADDR_TARGET1     = 12'h018;
  localparam logic [11:0] ADDR_TARGET2     = 12'h01C;
  localparam logic [11:0] ADDR_TARGET3     = 12'h020;
  localparam logic [11:0] ADDR_STATUS      = 12'h024;
  localparam logic [11:0] ADDR_IRQ_EN      = 12'h028;
  localparam logic [11:0] ADDR_CMD         = 12'h02C;
  localparam logic [11:0] ADDR_ALIGN_COUNT = 12'h030;
  localparam logic [11:0] ADDR_ADAPT_COUNT = 12'h034;
  localparam logic [11:0] ADDR_ROW         = 12'h100;

  localparam logic [31:0] ID_VALUE = {16'h4E50, 8'h01, 8'(CONDITIONS)};

  localparam int OP_LOAD    = 1;
  localparam int OP_SAVE    = 2;
  localparam int OP_REFRESH = 3;

  localparam longint FIELD_MIN = -(64'sd1 <<< 19);
  localparam longint FIELD_MAX = (64'sd1 <<< 19) - 1;

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  function automatic longint clip(longint value, longint low, longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // Rounded step of a magnitude: R(m, mu)
  function automatic longint rstep(longint magnitude, int exponent);
    if (exponent == 0)
      return magnitude;
    return (magnitude + (64'sd1 <<< (exponent - 1))) >>> exponent;
  endfunction

  function automatic longint sgn(longint value);
    return (value >= 0) ? 64'sd1 : -64'sd1;
  endfunction

  function automatic longint magnitude(longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic longint sext20(logic [19:0] value);
    return longint'($signed(value));
  endfunction

  function automatic logic [9:0] round10(longint value);
    longint rounded;
    rounded = clip((value + 512) >>> 10, -512, 511);
    return rounded[9:0];
  endfunction

  function automatic longint sample_value(logic [7:0] raw);
    return longint'($signed(raw));
  endfunction

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  logic [1:0] core_reset_sync;
  logic [1:0] apb_reset_sync;
  logic [1:0] core_watch_sync;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      core_reset_sync <= 2'b00;
    else
      core_reset_sync <= {core_reset_sync[0], 1'b1};

  always @(posedge pclk or negedge presetn)
    if (!presetn)
      apb_reset_sync <= 2'b00;
    else
      apb_reset_sync <= {apb_reset_sync[0], 1'b1};

  always @(posedge pclk or negedge rst_n)
    if (!rst_n)
      core_watch_sync <= 2'b00;
    else
      core_watch_sync <= {core_watch_sync[0], 1'b1};

  // Two plain flops behind each synchronizer put assertion and release on a clock edge
  logic [1:0] core_reset_hold;
  logic [1:0] apb_reset_hold;
  logic [1:0] core_watch_hold;

  always @(posedge clk)
    core_reset_hold <= {core_reset_hold[0], !core_reset_sync[1]};

  always @(posedge pclk) begin
    apb_reset_hold  <= {apb_reset_hold[0], !apb_reset_sync[1]};
    core_watch_hold <= {core_watch_hold[0], !core_watch_sync[1]};
  end

  wire apb_reset = test_mode ? !presetn : apb_reset_hold[1];
  wire core_down = test_mode ? !rst_n   : core_watch_hold[1];

  // The clk reset is stretched beyond the watch, so a short pulse ends after the slave has seen it
  localparam logic [5:0] RESET_STRETCH = 6'd63;

  logic [5:0] stretch_count;

  always @(posedge clk)
    if (core_reset_hold[1])
      stretch_count <= 6'd0;
    else if (stretch_count != RESET_STRETCH)
      stretch_count <= stretch_count + 6'd1;

  wire core_reset = test_mode ? !rst_n : core_reset_hold[1] || stretch_count != RESET_STRETCH;

  // ==========================================================================
  // Crossing registers
  // ==========================================================================

  // pclk side
  logic        request;
  logic [11:0] request_addr;
  logic        request_write;
  logic [31:0] request_wdata;

  // clk side
  logic        acknowledge;
  logic        core_ready;
  logic [31:0] response_data;
  logic        response_error;
  logic        response_undefined;
  logic        irq_level;

  // ==========================================================================
  // clk domain state
  // ==========================================================================

  // configuration
  logic [4:0]  ctrl;
  int          decision_delay;
  int          delay_before [2];
  int          mu_tap;
  int          mu_bias;
  int          mu_mae;
  int          mu_target;
  logic [3:0]  cond_map [16];

  // status and counters
  logic        align_error;
  logic        saturated;
  logic        command_done;
  logic [2:0]  irq_enable;
  int          align_count;
  logic [31:0] adapt_count;

  // coefficients
  longint      row_tap  [CONDITIONS][3];
  longint      row_bias [CONDITIONS];
  longint      row_mae  [CONDITIONS];
  longint      target   [3];

  // context store, kept through resets
  logic [255:0] context_mem [256];
  bit           context_defined [32];

  // The rows and target of a LOAD from a context without saved data are whatever the SRAMs
  // hold, which this model cannot know. The flag tells the bench not to compare them.
  bit           coefficients_undefined;

  // history buffer
  logic [31:0] history_data  [256];
  logic        history_valid [256];
  int          slot;
  int          edges_since_reset;

  // last processed group
  logic [3:0]  last_bits;
  longint      last_error [4];

  // APB crossing, clk side
  logic [2:0]  request_sync;
  logic        request_seen_low;
  int          ack_pending;

  // command sequencer
  logic        busy;
  int          command_op;
  int          command_context;
  int          command_step;

  // maintenance rows shown on slot 0 one edge later
  logic        east_pending_valid;
  int          east_pending_row;
  logic        refresh_pending;
  int          refresh_pending_group;

  // The SAT and count events of an LMS write reach the registers two edges after it
  logic [1:0]  adapt_event;
  logic [1:0]  saturate_event;
  logic        align_event;

  // pipeline records, index = edges since the group's E0
  logic        stage_valid   [LAST_STAGE + 1];
  logic [3:0]  stage_bits    [LAST_STAGE + 1];
  logic [31:0] stage_samples [LAST_STAGE + 1];
  int          stage_cond    [LAST_STAGE + 1][4];
  longint      stage_error   [LAST_STAGE + 1][7];
  longint      stage_symbol  [LAST_STAGE + 1][7];
  longint      stage_mae     [LAST_STAGE + 1][4];
  longint      stage_white   [LAST_STAGE + 1][4];
  longint      delta_tap     [LAST_STAGE + 1][4][3];
  longint      delta_bias    [LAST_STAGE + 1][4];
  longint      delta_mae     [LAST_STAGE + 1][4];
  longint      delta_target  [LAST_STAGE + 1][4][3];
  logic [3:0]  slot_valid    [LAST_STAGE + 1];
  int          slot_cond     [LAST_STAGE + 1][4];

  // output registers
  logic [3:0]   east_valid;
  logic [15:0]  east_cond;
  logic [119:0] east_tap;
  logic [39:0]  east_bias;
  logic [39:0]  east_mae;
  logic [29:0]  east_target;

  // ==========================================================================
  // Register access
  // ==========================================================================

  function automatic logic [31:0] read_row_field(int row, int field);
    if (field < 3)
      return 32'(row_tap[row][field]);
    if (field == 3)
      return 32'(row_bias[row]);
    return {12'h0, 20'(row_mae[row])};
  endfunction

  function automatic logic is_row_address(logic [11:0] addr);
    int offset;
    if (addr < ADDR_ROW)
      return 1'b0;
    offset = int'(addr) - int'(ADDR_ROW);
    return (offset / 32 < CONDITIONS) && ((offset % 32) / 4 <= 4);
  endfunction

  function automatic logic step_in_range(logic [31:0] data);
    return (data[4:0] <= 21) && (data[12:8] <= 18) && (data[20:16] >= 5) &&
           (data[20:16] <= 12) && (data[28:24] <= 18);
  endfunction

  function automatic logic map_in_range(logic [31:0] data);
    for (int i = 0; i < 8; i++)
      if (data[4*i +: 4] >= CONDITIONS)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [31:0] register_read(logic [11:0] addr);
    logic [31:0] data;
    data = 32'h0;
    case (addr)
      ADDR_CTRL:        data = {27'h0, ctrl};
      ADDR_DELAY:       data = 32'(decision_delay);
      ADDR_STEP:        data = {3'h0, 5'(mu_target), 3'h0, 5'(mu_mae), 3'h0, 5'(mu_bias), 3'h0, 5'(mu_tap)};
      ADDR_MAP0:        for (int i = 0; i < 8; i++) data[4*i +: 4] = cond_map[i];
      ADDR_MAP1:        for (int i = 0; i < 8; i++) data[4*i +: 4] = cond_map[8 + i];
      ADDR_TARGET1:     data = 32'(target[0]);
      ADDR_TARGET2:     data = 32'(target[1]);
      ADDR_TARGET3:     data = 32'(target[2]);
      ADDR_STATUS:      data = {23'h0, busy, 5'h0, command_done, saturated, align_error};
      ADDR_IRQ_EN:      data = {29'h0, irq_enable};
      ADDR_ALIGN_COUNT: data = 32'(align_count);
      ADDR_ADAPT_COUNT: data = adapt_count;
      default:
        if (is_row_address(addr))
          data = read_row_field((int'(addr) - int'(ADDR_ROW)) / 32, (int'(addr) % 32) / 4);
    endcase
    return data;
  endfunction

  function automatic logic register_mapped(logic [11:0] addr);
    case (addr)
      ADDR_CTRL, ADDR_DELAY, ADDR_STEP, ADDR_MAP0, ADDR_MAP1, ADDR_TARGET1, ADDR_TARGET2,
      ADDR_TARGET3, ADDR_STATUS, ADDR_IRQ_EN, ADDR_CMD, ADDR_ALIGN_COUNT, ADDR_ADAPT_COUNT:
        return 1'b1;
      default:
        return is_row_address(addr);
    endcase
  endfunction

  // Refusal of a write, judged on the state before the access edge
  function automatic logic write_refused(logic [11:0] addr, logic [31:0] data);
    logic adapt;
    adapt = ctrl[0];
    if (!register_mapped(addr))
      return 1'b1;
    case (addr)
      ADDR_DELAY:   return adapt || (data[7:0] < 4) || (data[7:0] > 250);
      ADDR_STEP:    return !step_in_range(data);
      ADDR_MAP0,
      ADDR_MAP1:    return adapt || !map_in_range(data);
      ADDR_TARGET1,
      ADDR_TARGET2,
      ADDR_TARGET3: return adapt || busy;
      ADDR_CMD:     return adapt || busy;
      ADDR_CTRL, ADDR_STATUS, ADDR_IRQ_EN, ADDR_ALIGN_COUNT, ADDR_ADAPT_COUNT:
                    return 1'b0;
      default:      return adapt || busy || ((((int'(addr) % 32) / 4) == 4) && data[19]);
    endcase
  endfunction

  // ==========================================================================
  // Row helpers
  // ==========================================================================

  function automatic logic [99:0] pack_row(int row);
    return {20'(row_mae[row]), 20'(row_bias[row]), 20'(row_tap[row][2]), 20'(row_tap[row][1]),
            20'(row_tap[row][0])};
  endfunction

  // ==========================================================================
  // clk domain
  // ==========================================================================

  always @(posedge clk) begin
    // locals of one edge
    logic        access_now;
    logic [11:0] access_addr;
    logic        access_write;
    logic [31:0] access_wdata;
    logic [31:0] access_rdata;
    logic        access_error;
    logic        lms_write;
    logic        lms_any_field;
    logic        lms_saturated;
    logic [3:0]  next_valid;
    logic [15:0] next_cond;
    logic [119:0] next_tap;
    logic [39:0] next_bias;
    logic [39:0] next_mae;
    logic        align_now;
    logic        new_valid;
    int          pair_slot;
    int          age;
    logic        status_clear_write;
    logic        access_undefined;
    logic        next_east_pending_valid;
    int          next_east_pending_row;
    logic        next_refresh_pending;
    int          next_refresh_group;
    logic        maint_write_now;
    logic        command_started;
    logic        done_event;

    if (core_reset)
      request_sync <= 3'b111;
    else
      request_sync <= {request_sync[1:0], request};

    if (core_reset) begin
      ctrl               = 5'h1E;
      decision_delay     = 16;
      delay_before[0]    = 16;
      delay_before[1]    = 16;
      mu_tap             = 12;
      mu_bias            = 14;
      mu_mae             = 10;
      mu_target          = 16;
      for (int i = 0; i < 16; i++)
        cond_map[i] = (CONDITIONS == 16) ? 4'(i) : 4'(i >> 1);
      align_error        = 1'b0;
      saturated          = 1'b0;
      command_done       = 1'b0;
      irq_enable         = 3'h0;
      align_count        = 0;
      adapt_count        = 32'h0;
      for (int r = 0; r < CONDITIONS; r++) begin
        for (int i = 0; i < 3; i++)
          row_tap[r][i] = 0;
        row_bias[r] = 0;
        row_mae[r]  = 0;
      end
      for (int i = 0; i < 3; i++)
        target[i] = 0;
      for (int s = 0; s < 256; s++)
        history_valid[s] = 1'b0;
      slot               = 0;
      edges_since_reset  = 0;
      last_bits          = 4'h0;
      for (int j = 0; j < 4; j++)
        last_error[j] = 0;
      request_seen_low   = 1'b0;
      core_ready        <= 1'b0;
      ack_pending        = 0;
      if (busy && command_op == OP_SAVE)
        context_defined[command_context] = 1'b0;
      busy               = 1'b0;
      command_op         = 0;
      command_context    = 0;
      command_step       = 0;
      east_pending_valid = 1'b0;
      east_pending_row   = 0;
      refresh_pending    = 1'b0;
      refresh_pending_group = 0;
      adapt_event        = 2'b00;
      saturate_event     = 2'b00;
      align_event        = 1'b0;
      for (int a = 0; a <= LAST_STAGE; a++) begin
        stage_valid[a] = 1'b0;
        slot_valid[a]  = 4'h0;
      end
      acknowledge    <= 1'b0;
      response_data  <= 32'h0;
      response_error <= 1'b0;
      response_undefined <= 1'b0;
      coefficients_undefined = 1'b0;
      irq_level      <= 1'b0;
      east_valid     = 4'h0;
      east_cond      = 16'h0;
      east_tap       = 120'h0;
      east_bias      = 40'h0;
      east_mae       = 40'h0;
      east_target    = 30'h0;
    end else begin

      // ------------------------------------------------------------------
      // APB access: decode against the state before the edge
      // ------------------------------------------------------------------
      access_now   = 1'b0;
      access_addr  = {request_addr[11:2], 2'b00};
      access_write = request_write;
      access_wdata = request_wdata;
      access_rdata = 32'h0;
      access_error = 1'b0;
      access_undefined = 1'b0;
      status_clear_write = 1'b0;
      if (!request_sync[2])
        request_seen_low = 1'b1;
      core_ready <= request_seen_low;
      if (acknowledge && !request_sync[2]) begin
        acknowledge <= 1'b0;
      end else if (!acknowledge && ack_pending == 0 && request_sync[2] && request_seen_low) begin
        access_now = 1'b1;
        if (access_write) begin
          access_error = write_refused(access_addr, access_wdata);
        end else begin
          access_error = !register_mapped(access_addr) || (busy && is_row_address(access_addr));
          access_rdata = access_error ? 32'h0 : register_read(access_addr);
          access_undefined = !access_error && coefficients_undefined &&
                             (is_row_address(access_addr) || access_addr inside {ADDR_TARGET1, ADDR_TARGET2,
                                                                                   ADDR_TARGET3});
        end
        status_clear_write = access_write && !access_error && access_addr == ADDR_STATUS;
      end

      // ------------------------------------------------------------------
      // Update bus: rows as of the previous edge
      // ------------------------------------------------------------------
      next_valid = 4'h0;
      next_cond  = 16'h0;
      next_tap   = 120'h0;
      next_bias  = 40'h0;
      next_mae   = 40'h0;
      age = EAST_STAGE - 1;
      for (int s = 0; s < 4; s++) begin
        int  row;
        logic show;
        show = 1'b0;
        row  = 0;
        if (slot_valid[age][s]) begin
          show = 1'b1;
          row  = slot_cond[age][s];
        end
        if (s == 0 && east_pending_valid) begin
          show = 1'b1;
          row  = east_pending_row;
        end
        if (refresh_pending && 4 * refresh_pending_group + s < CONDITIONS) begin
          show = 1'b1;
          row  = 4 * refresh_pending_group + s;
        end
        if (show) begin
          next_valid[s]           = 1'b1;
          next_cond[4*s +: 4]     = 4'(row);
          for (int i = 0; i < 3; i++)
            next_tap[30*s + 10*i +: 10] = round10(row_tap[row][i]);
          next_bias[10*s +: 10]   = round10(row_bias[row]);
          next_mae[10*s +: 10]    = round10(row_mae[row]);
        end
      end
      east_valid  = next_valid;
      east_cond   = next_cond;
      east_tap    = next_tap;
      east_bias   = next_bias;
      east_mae    = next_mae;
      east_target = {round10(target[2]), round10(target[1]), round10(target[0])};

      // ------------------------------------------------------------------
      // Target read, errors and conditions (stage READ_TARGET_STAGE)
      // ------------------------------------------------------------------
      age = READ_TARGET_STAGE - 1;
      if (stage_valid[age]) begin
        logic [6:0] bits;
        bits = {stage_bits[age], last_bits[3:1]};
        for (int n = 0; n < 7; n++)
          stage_symbol[age][n] = bits[n] ? 64'sd1 : -64'sd1;
        for (int n = 0; n < 3; n++)
          stage_error[age][n] = last_error[n + 1];
        for (int j = 0; j < 4; j++) begin
          longint ideal;
          longint diff;
          logic [3:0] index;
          ideal = stage_symbol[age][3 + j] * (64'sd1 <<< 18);
          for (int i = 1; i <= 3; i++)
            ideal += target[i - 1] * stage_symbol[age][3 + j - i];
          diff = sample_value(stage_samples[age][8*j +: 8]) * (64'sd1 <<< 13) - ideal;
          stage_error[age][3 + j] = clip((diff + 512) >>> 10, -2048, 2047);
          index = {bits[3 + j], bits[2 + j], bits[1 + j], bits[j]};
          stage_cond[age][j] = int'(cond_map[index]);
        end
        last_bits = stage_bits[age];
        for (int j = 0; j < 4; j++)
          last_error[j] = stage_error[age][3 + j];
      end

      // ------------------------------------------------------------------
      // Row read and whitened error (stage READ_ROW_STAGE)
      // ------------------------------------------------------------------
      age = READ_ROW_STAGE - 1;
      if (stage_valid[age]) begin
        for (int j = 0; j < 4; j++) begin
          int     row;
          longint acc;
          row = stage_cond[age][j];
          acc = stage_error[age][3 + j] * (64'sd1 <<< 18);
          for (int i = 1; i <= 3; i++)
            acc -= row_tap[row][i - 1] * stage_error[age][3 + j - i];
          acc -= row_bias[row] * (64'sd1 <<< 8);
          stage_white[age][j] = clip((acc + (64'sd1 <<< 19)) >>> 20, -512, 511);
          stage_mae[age][j]   = row_mae[row];
        end
      end

      // ------------------------------------------------------------------
      // Deltas (stage DELTA_STAGE)
      // ------------------------------------------------------------------
      age = DELTA_STAGE - 1;
      if (stage_valid[age]) begin
        for (int j = 0; j < 4; j++) begin
          longint w;
          longint d;
          w = stage_white[age][j];
          for (int i = 1; i <= 3; i++) begin
            longint e_prev;
            e_prev = stage_error[age][3 + j - i];
            delta_tap[age][j][i - 1] = sgn(w) * sgn(e_prev) * rstep(magnitude(e_prev) * 1024, mu_tap);
            delta_target[age][j][i - 1] = sgn(stage_error[age][3 + j]) * stage_symbol[age][3 + j - i] *
                                          rstep(64'sd1 <<< 18, mu_target);
          end
          delta_bias[age][j] = sgn(w) * rstep(64'sd1 <<< 18, mu_bias);
          d = magnitude(w) * 4096 - stage_mae[age][j];
          delta_mae[age][j] = sgn(d) * rstep(magnitude(d), mu_mae);
        end
      end

      // ------------------------------------------------------------------
      // Merge and write (stage WRITE_STAGE)
      // ------------------------------------------------------------------
      age = WRITE_STAGE - 1;
      lms_any_field = ctrl[1] || ctrl[2] || ctrl[3];
      lms_write     = stage_valid[age] && ctrl[0] && !busy;
      lms_saturated = 1'b0;
      slot_valid[age] = 4'h0;
      if (lms_write && lms_any_field) begin
        for (int j = 0; j < 4; j++) begin
          logic first;
          first = 1'b1;
          for (int m = 0; m < j; m++)
            if (stage_cond[age][m] == stage_cond[age][j])
              first = 1'b0;
          if (first) begin
            int     row;
            longint sum_tap [3];
            longint sum_bias;
            longint sum_mae;
            longint value;
            row = stage_cond[age][j];
            for (int i = 0; i < 3; i++)
              sum_tap[i] = 0;
            sum_bias = 0;
            sum_mae  = 0;
            for (int m = j; m < 4; m++)
              if (stage_cond[age][m] == row) begin
                for (int i = 0; i < 3; i++)
                  sum_tap[i] += delta_tap[age][m][i];
                sum_bias += delta_bias[age][m];
                sum_mae  += delta_mae[age][m];
              end
            if (ctrl[1])
              for (int i = 0; i < 3; i++) begin
                value = row_tap[row][i] + sum_tap[i];
                if (value < FIELD_MIN || value > FIELD_MAX)
                  lms_saturated = 1'b1;
                row_tap[row][i] = clip(value, FIELD_MIN, FIELD_MAX);
              end
            if (ctrl[2]) begin
              value = row_bias[row] + sum_bias;
              if (value < FIELD_MIN || value > FIELD_MAX)
                lms_saturated = 1'b1;
              row_bias[row] = clip(value, FIELD_MIN, FIELD_MAX);
            end
            if (ctrl[3]) begin
              value = row_mae[row] + sum_mae;
              if (value < 0 || value > FIELD_MAX)
                lms_saturated = 1'b1;
              row_mae[row] = clip(value, 0, FIELD_MAX);
            end
            slot_valid[age][j] = 1'b1;
            slot_cond[age][j]  = row;
          end
        end
      end
      if (lms_write && ctrl[4]) begin
        for (int i = 0; i < 3; i++) begin
          longint value;
          value = target[i];
          for (int j = 0; j < 4; j++)
            value += delta_target[age][j][i];
          if (value < FIELD_MIN || value > FIELD_MAX)
            lms_saturated = 1'b1;
          target[i] = clip(value, FIELD_MIN, FIELD_MAX);
        end
      end

      // ------------------------------------------------------------------
      // History buffer and pairing
      // ------------------------------------------------------------------
      align_now   = 1'b0;
      new_valid   = 1'b0;
      // the slot of group t is looked up at edge t-2, with the delay held before that edge
      pair_slot   = (slot - delay_before[1] + 256) % 256;
      if (dec_valid) begin
        if (history_valid[pair_slot])
          new_valid = 1'b1;
        else if (edges_since_reset >= delay_before[1])
          align_now = 1'b1;
      end
      delay_before[1] = delay_before[0];
      delay_before[0] = decision_delay;
      history_data[slot]  = smp_data;
      history_valid[slot] = smp_valid;

      // ------------------------------------------------------------------
      // Counters: a clearing write at the same edge wins
      // ------------------------------------------------------------------
      if (adapt_event[1])
        adapt_count = adapt_count + 32'd4;
      if (align_event && align_count < 65535)
        align_count = align_count + 1;

      // ------------------------------------------------------------------
      // APB write
      // ------------------------------------------------------------------
      next_east_pending_valid = 1'b0;
      next_east_pending_row   = 0;
      maint_write_now         = 1'b0;
      command_started         = 1'b0;
      if (access_now && access_write && !access_error) begin
        case (access_addr)
          ADDR_CTRL:    ctrl = access_wdata[4:0];
          ADDR_DELAY:   decision_delay = int'(access_wdata[7:0]);
          ADDR_STEP: begin
            mu_tap    = int'(access_wdata[4:0]);
            mu_bias   = int'(access_wdata[12:8]);
            mu_mae    = int'(access_wdata[20:16]);
            mu_target = int'(access_wdata[28:24]);
          end
          ADDR_MAP0:    for (int i = 0; i < 8; i++) cond_map[i] = access_wdata[4*i +: 4];
          ADDR_MAP1:    for (int i = 0; i < 8; i++) cond_map[8 + i] = access_wdata[4*i +: 4];
          ADDR_TARGET1: begin target[0] = sext20(access_wdata[19:0]); maint_write_now = 1'b1; end
          ADDR_TARGET2: begin target[1] = sext20(access_wdata[19:0]); maint_write_now = 1'b1; end
          ADDR_TARGET3: begin target[2] = sext20(access_wdata[19:0]); maint_write_now = 1'b1; end
          ADDR_STATUS: begin
            if (access_wdata[0]) align_error  = 1'b0;
            if (access_wdata[1]) saturated    = 1'b0;
            if (access_wdata[2]) command_done = 1'b0;
          end
          ADDR_IRQ_EN:  irq_enable = access_wdata[2:0];
          ADDR_CMD:
            if (access_wdata[1:0] != 2'd0) begin
              command_started = 1'b1;
              command_op      = int'(access_wdata[1:0]);
              command_context = int'(access_wdata[12:8]);
            end
          ADDR_ALIGN_COUNT: align_count = 0;
          ADDR_ADAPT_COUNT: adapt_count = 32'h0;
          default: begin
            int row;
            int field;
            row   = (int'(access_addr) - int'(ADDR_ROW)) / 32;
            field = (int'(access_addr) % 32) / 4;
            if (field < 3)
              row_tap[row][field] = sext20(access_wdata[19:0]);
            else if (field == 3)
              row_bias[row] = sext20(access_wdata[19:0]);
            else
              row_mae[row] = longint'(access_wdata[18:0]);
            next_east_pending_valid = 1'b1;
            next_east_pending_row   = row;
            maint_write_now         = 1'b1;
          end
        endcase
      end

      // ------------------------------------------------------------------
      // Commands
      // ------------------------------------------------------------------
      done_event            = 1'b0;
      next_refresh_pending  = 1'b0;
      next_refresh_group    = 0;
      if (busy) begin
        command_step = command_step + 1;
        case (command_op)
          OP_LOAD: begin
            // word w is read at step 2w+1, its rows are written at steps 2w+2 and 2w+3
            if (command_step >= 2 && command_step <= CONDITIONS + 1) begin
              int row;
              int word;
              logic [255:0] data;
              row  = command_step - 2;
              word = row / 2;
              data = context_mem[8 * command_context + word];
              if (row < CONDITIONS) begin
                logic [99:0] packed_row;
                packed_row = data[100 * (row % 2) +: 100];
                for (int i = 0; i < 3; i++)
                  row_tap[row][i] = sext20(packed_row[20*i +: 20]);
                row_bias[row] = sext20(packed_row[60 +: 20]);
                row_mae[row]  = sext20(packed_row[80 +: 20]);
                next_east_pending_valid = 1'b1;
                next_east_pending_row   = row;
                maint_write_now         = 1'b1;
              end
            end
            // g1 and g2 from word 0, g3 from word 1, one per edge
            if (command_step >= 2 && command_step <= 4) begin
              logic [255:0] data;
              data = context_mem[8 * command_context + (command_step == 4 ? 1 : 0)];
              target[command_step - 2] = sext20(data[(command_step == 3 ? 220 : 200) +: 20]);
            end
            if (command_step == CONDITIONS + 1) begin
              busy       = 1'b0;
              done_event = 1'b1;
              coefficients_undefined = !context_defined[command_context];
            end
          end
          OP_SAVE: begin
            if (command_step >= 1 && command_step <= WORDS) begin
              logic [255:0] data;
              int word;
              word = command_step - 1;
              data = 256'h0;
              data[99:0] = pack_row(2 * word);
              if (2 * word + 1 < CONDITIONS)
                data[199:100] = pack_row(2 * word + 1);
              if (word == 0)
                data[239:200] = {20'(target[1]), 20'(target[0])};
              if (word == 1)
                data[219:200] = 20'(target[2]);
              context_mem[8 * command_context + word] = data;
            end
            if (command_step == 2 * WORDS) begin
              busy       = 1'b0;
              done_event = 1'b1;
              context_defined[command_context] = !coefficients_undefined;
            end
          end
          default: begin
            next_refresh_pending = 1'b1;
            next_refresh_group   = command_step - 1;
            if (command_step == REFRESH_STEPS) begin
              busy       = 1'b0;
              done_event = 1'b1;
            end
          end
        endcase
      end
      if (command_started) begin
        busy         = 1'b1;
        command_step = 0;
        if (command_op == OP_SAVE)
          context_defined[command_context] = 1'b0;
        if (command_op == OP_LOAD && !context_defined[command_context])
          coefficients_undefined = 1'b1;
      end

      // ------------------------------------------------------------------
      // Status: an event at the edge of a clearing write wins
      // ------------------------------------------------------------------
      if (saturate_event[1])
        saturated = 1'b1;
      if (align_event)
        align_error = 1'b1;
      if (done_event)
        command_done = 1'b1;

      // ------------------------------------------------------------------
      // Acknowledge
      // ------------------------------------------------------------------
      if (access_now) begin
        response_data  <= access_rdata;
        response_error <= access_error;
        response_undefined <= access_undefined;
        if (status_clear_write)
          ack_pending = 1;
        else
          acknowledge <= 1'b1;
      end else if (ack_pending != 0) begin
        ack_pending = ack_pending - 1;
        if (ack_pending == 0)
          acknowledge <= 1'b1;
      end

      // ------------------------------------------------------------------
      // Events and pipeline advance
      // ------------------------------------------------------------------
      adapt_event    = {adapt_event[0], lms_write && (lms_any_field || ctrl[4])};
      saturate_event = {saturate_event[0], lms_saturated};
      align_event    = align_now;
      east_pending_valid    = next_east_pending_valid;
      east_pending_row      = next_east_pending_row;
      refresh_pending       = next_refresh_pending;
      refresh_pending_group = next_refresh_group;

      for (int a = LAST_STAGE; a > 0; a--) begin
        stage_valid[a]   = stage_valid[a - 1];
        stage_bits[a]    = stage_bits[a - 1];
        stage_samples[a] = stage_samples[a - 1];
        slot_valid[a]    = slot_valid[a - 1];
        for (int j = 0; j < 4; j++) begin
          stage_cond[a][j]  = stage_cond[a - 1][j];
          stage_mae[a][j]   = stage_mae[a - 1][j];
          stage_white[a][j] = stage_white[a - 1][j];
          delta_bias[a][j]  = delta_bias[a - 1][j];
          delta_mae[a][j]   = delta_mae[a - 1][j];
          slot_cond[a][j]   = slot_cond[a - 1][j];
          for (int i = 0; i < 3; i++) begin
            delta_tap[a][j][i]    = delta_tap[a - 1][j][i];
            delta_target[a][j][i] = delta_target[a - 1][j][i];
          end
        end
        for (int n = 0; n < 7; n++) begin
          stage_error[a][n]  = stage_error[a - 1][n];
          stage_symbol[a][n] = stage_symbol[a - 1][n];
        end
      end
      stage_valid[0]   = new_valid;
      stage_bits[0]    = dec_bits;
      stage_samples[0] = history_data[pair_slot];
      slot_valid[0]    = 4'h0;

      slot = (slot + 1) % 256;
      if (edges_since_reset < 1000)
        edges_since_reset = edges_since_reset + 1;

      irq_level <= |({command_done, saturated, align_error} & irq_enable);
    end

    upd_valid  <= east_valid;
    upd_cond   <= east_cond;
    upd_tap    <= east_tap;
    upd_bias   <= east_bias;
    upd_mae    <= east_mae;
    upd_target <= east_target;
  end

  // ==========================================================================
  // pclk domain: APB slave and the request side of the handshake
  // ==========================================================================

  logic [2:0] acknowledge_sync;
  logic [1:0] acknowledge_delay;
  logic [2:0] ready_sync;
  logic       watch_delay;
  logic [1:0] irq_sync;
  logic       prdata_undefined;

  always @(posedge pclk)
    watch_delay <= core_down;

  // The acknowledge synchronizer resets to ones, so after an APB reset no request is raised
  // before the acknowledge has been seen low. The ready synchronizer resets to zero, and a
  // transfer waits until the clk side has seen the request low since its own reset and the
  // watch has been low for one edge.
  always @(posedge pclk) begin
    if (apb_reset) begin
      request          <= 1'b0;
      request_addr     <= 12'h0;
      request_write    <= 1'b0;
      request_wdata    <= 32'h0;
      apb_pready       <= 1'b0;
      apb_pslverr      <= 1'b0;
      apb_prdata       <= 32'h0;
      prdata_undefined <= 1'b0;
      acknowledge_sync  <= 3'b111;
      acknowledge_delay <= 2'b00;
      ready_sync        <= 3'b000;
      irq_sync          <= 2'b00;
    end else begin
      acknowledge_sync  <= {acknowledge_sync[1:0], acknowledge};
      acknowledge_delay <= {acknowledge_delay[0], acknowledge_sync[2] && request};
      ready_sync        <= {ready_sync[1:0], core_ready};
      irq_sync          <= {irq_sync[0], irq_level};
      if (apb_pready) begin
        apb_pready  <= 1'b0;
        apb_pslverr <= 1'b0;
        prdata_undefined <= 1'b0;
      end else if (request) begin
        // The watch of rst_n reports two edges late, so completion waits as long
        // after the acknowledge and a core reset that came first still wins.
        if (core_down) begin
          request     <= 1'b0;
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata  <= 32'h0;
        end else if (acknowledge_delay[1]) begin
          request     <= 1'b0;
          apb_pready  <= 1'b1;
          apb_pslverr <= response_error;
          apb_prdata  <= response_data;
          prdata_undefined <= response_undefined;
        end
      end else if (apb_psel) begin
        if (apb_paddr[11:2] == ADDR_ID[11:2]) begin
          apb_pready  <= 1'b1;
          apb_pslverr <= apb_pwrite;
          apb_prdata  <= apb_pwrite ? 32'h0 : ID_VALUE;
        end else if (core_down) begin
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata  <= 32'h0;
        end else if (!acknowledge_sync[2] && ready_sync[2] && !watch_delay) begin
          request       <= 1'b1;
          request_addr  <= apb_paddr;
          request_write <= apb_pwrite;
          request_wdata <= apb_pwdata;
        end
      end
    end
  end

  assign irq      = irq_sync[1];
  assign scan_out = 16'h0;

  // context store starts undefined
  initial
    for (int c = 0; c < 32; c++)
      context_defined[c] = 1'b0;

endmodule
