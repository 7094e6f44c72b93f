// Contour predictor

module contour_predictor
  import edc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  cfg_t        cfg,
  input  logic        edge_valid,
  input  logic        edge_found,
  input  logic [12:0] edge_pos,
  input  line_info_t  edge_info,
  input  logic [2:0]  table_slot,
  output logic [12:0] table_forecast,
  output logic        table_tracked,
  output logic        outcome_valid,
  output logic        outcome_tracking,
  output logic        outcome_gated,
  output logic        outcome_edge,
  output logic [12:0] outcome_residual,
  output logic [12:0] outcome_forecast,
  output logic [11:0] outcome_run,
  output logic [19:0] outcome_line,
  output logic [11:0] outcome_scan,
  output logic [19:0] first_tracked_line,
  output logic [11:0] first_tracked_scan
);

  typedef enum logic [1:0] {
    EMPTY,
    ACQUIRING,
    TRACKING
  } phase_t;

  typedef enum logic [2:0] {
    IDLE,
    RESIDUAL,
    MAGNITUDE,
    DECIDE,
    SECTIONS,
    PRODUCT,
    ROUND,
    STORE
  } step_t;

  // Section micro-steps: load the input, subtract in two halves, shift, add in two halves
  localparam logic [2:0] OP_LOAD     = 3'd0;
  localparam logic [2:0] OP_SUB_LOW  = 3'd1;
  localparam logic [2:0] OP_SUB_HIGH = 3'd2;
  localparam logic [2:0] OP_SHIFT    = 3'd3;
  localparam logic [2:0] OP_ADD_LOW  = 3'd4;
  localparam logic [2:0] OP_ADD_HIGH = 3'd5;

  localparam int PRODUCT_BITS = 21;

  // Forecast coefficients, scaled by 4096, for k = 1 to 6
  localparam int COEFF_1 [1:6] = '{28672, 16839, 14127, 13125, 12689, 12484};
  localparam int COEFF_2 [1:6] = '{-40960, -20025, -15381, -13689, -12958, -12615};
  localparam int COEFF_3 [1:6] = '{16384, 7282, 5350, 4660, 4365, 4227};

  // Sum the coefficients picked by one bit of each section
  function automatic logic signed [17:0] term_of(int k, logic [2:0] bits);
    int sum;
    sum = 0;
    if (bits[0]) begin
      sum += COEFF_1[k];
    end
    if (bits[1]) begin
      sum += COEFF_2[k];
    end
    if (bits[2]) begin
      sum += COEFF_3[k];
    end
    return 18'(sum);
  endfunction

  logic               gclk;
  logic               clock_enable;

  step_t              step;
  phase_t             phase;
  logic [2:0]         op;
  logic [1:0]         section;
  logic [4:0]         bit_index;

  logic [12:0]        forecast_table [8];
  logic [7:0]         tracked_table;

  logic [2:0]         k;
  logic [7:0]         acquire_limit;

  logic [12:0]        line_edge;
  logic               line_found;
  line_info_t         line_info;
  logic [12:0]        line_forecast;
  logic signed [13:0] residual;
  logic [12:0]        magnitude;
  logic               in_gate;
  phase_t             phase_before;
  logic [7:0]         gate_count;
  logic [11:0]        run_length;
  logic               run_held;
  logic               run_over;
  logic               hold;
  logic [19:0]        line_next;

  // The sections are held as 21-bit unsigned numbers, because each update moves them towards x << 8 and they never leave [0, 8191 << 8].
  logic [20:0]        section_value [3];
  logic [21:0]        work;
  logic               carry;
  logic [20:0]        operand;
  logic [10:0]        add_left;
  logic [10:0]        add_right;
  logic               add_carry_in;
  logic [11:0]        add_sum;
  logic signed [21:0] work_shifted;

  logic [31:0]        section_bits [3];
  logic signed [17:0] term_rom [64];
  logic signed [17:0] term;
  logic signed [16:0] accumulator;
  logic signed [17:0] accumulator_sum;
  logic [1:0]         low_bits;
  logic signed [17:0] rounded;

  // Gate the clock between lines
  assign clock_enable = edge_valid | (step != IDLE);

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Read the forecast table
  assign table_forecast = forecast_table[table_slot];
  assign table_tracked  = tracked_table[table_slot];

  // Limit the smoothing shift to 1..6
  always_comb begin
    if (cfg.predict_k == 3'd0) begin
      k = 3'd1;
    end else if (cfg.predict_k == 3'd7) begin
      k = 3'd6;
    end else begin
      k = cfg.predict_k;
    end
  end

  // Count 4 << k lines in the gate before tracking
  assign acquire_limit = 8'((9'd4 << k) - 9'd1);

  // Sequence the line's steps
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      step      <= IDLE;
      op        <= OP_LOAD;
      section   <= '0;
      bit_index <= '0;
    end else begin
      case (step)
        IDLE: begin
          if (edge_valid) begin
            step <= RESIDUAL;
          end
        end
        RESIDUAL: begin
          step <= MAGNITUDE;
        end
        MAGNITUDE: begin
          step <= DECIDE;
        end
        DECIDE: begin
          bit_index <= '0;
          op        <= OP_SUB_LOW;
          section   <= '0;
          if ((phase_before == EMPTY) || hold) begin
            step <= PRODUCT;
          end else begin
            step <= SECTIONS;
          end
        end
        SECTIONS: begin
          if (op == OP_ADD_HIGH) begin
            op <= OP_LOAD;
            if (section == 2'd2) begin
              step <= PRODUCT;
            end else begin
              section <= section + 2'd1;
            end
          end else begin
            op <= op + 3'd1;
          end
        end
        PRODUCT: begin
          bit_index <= bit_index + 5'd1;
          if (bit_index == 5'(PRODUCT_BITS)) begin
            step <= ROUND;
          end
        end
        ROUND: begin
          step <= STORE;
        end
        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  // Lines are at least a slot apart, far longer than the steps of one line
  assert property (@(posedge clk) disable iff (!rst_n) !(edge_valid && step != IDLE));

  // Capture the line's edge and its forecast
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      line_edge     <= '0;
      line_found    <= 1'b0;
      line_info     <= '0;
      line_forecast <= '0;
    end else if (edge_valid) begin
      line_edge     <= edge_pos;
      line_found    <= edge_found;
      line_info     <= edge_info;
      line_forecast <= forecast_table[edge_info.slot];
    end
  end

  // Measure the residual against the forecast
  always_ff @(posedge gclk) begin
    residual  <= $signed({1'b0, line_edge}) - $signed({1'b0, line_forecast});
    magnitude <= residual[13] ? 13'(-residual) : 13'(residual);
  end

  assign phase_before = line_info.first ? EMPTY : phase;
  assign in_gate      = line_found && (magnitude <= {1'b0, cfg.gate_width});

  // Hold the sections from gated line NOTCH_MAX_LENGTH + 1 of a run on
  always_ff @(posedge gclk) begin
    run_held <= (run_length >= {2'b00, cfg.notch_max_length});
    run_over <= (run_length >= cfg.reacquire_length);
  end

  assign hold = (phase_before == TRACKING) && !in_gate && run_held;

  // Step the phase, the in-gate count and the gated run
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= EMPTY;
      gate_count <= '0;
      run_length <= '0;
    end else if (step == DECIDE) begin
      case (phase_before)
        EMPTY: begin
          gate_count <= '0;
          phase      <= line_found ? ACQUIRING : EMPTY;
        end
        ACQUIRING: begin
          if (!in_gate) begin
            gate_count <= '0;
          end else if (gate_count == acquire_limit) begin
            phase      <= TRACKING;
            run_length <= '0;
          end else begin
            gate_count <= gate_count + 8'd1;
          end
        end
        default: begin
          if (in_gate) begin
            run_length <= '0;
          end else if (run_over) begin
            phase <= EMPTY;
          end else begin
            run_length <= run_length + 12'd1;
          end
        end
      endcase
    end
  end

  // Report the line's outcome to the notch detector
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      outcome_valid <= 1'b0;
    end else begin
      outcome_valid <= (step == DECIDE);
    end
  end

  always_ff @(posedge gclk) begin
    if (step == DECIDE) begin
      outcome_tracking <= (phase_before == TRACKING);
      outcome_gated    <= !in_gate;
      outcome_edge     <= line_found;
      outcome_residual <= magnitude;
      outcome_forecast <= line_forecast;
      outcome_run      <= run_length;
      outcome_line     <= line_info.line;
      outcome_scan     <= line_info.scan;
    end
  end

  // Share one 11-bit adder between the halves of every section step.
  // The index stops at 2 after the last step, and the decoded read names a section for every index value.
  always_comb begin
    case (section)
      2'd0: begin
        operand = section_value[0];
      end
      2'd1: begin
        operand = section_value[1];
      end
      default: begin
        operand = section_value[2];
      end
    endcase
  end

  always_comb begin
    case (op)
      OP_SUB_LOW: begin
        add_left     = work[10:0];
        add_right    = ~operand[10:0];
        add_carry_in = 1'b1;
      end
      OP_SUB_HIGH: begin
        add_left     = work[21:11];
        add_right    = ~{1'b0, operand[20:11]};
        add_carry_in = carry;
      end
      OP_ADD_LOW: begin
        add_left     = work[10:0];
        add_right    = operand[10:0];
        add_carry_in = 1'b0;
      end
      default: begin
        add_left     = work[21:11];
        add_right    = {1'b0, operand[20:11]};
        add_carry_in = carry;
      end
    endcase
  end

  assign add_sum      = {1'b0, add_left} + {1'b0, add_right} + 12'(add_carry_in);
  assign work_shifted = $signed(work) >>> k;

  always_ff @(posedge gclk) begin
    carry <= add_sum[11];
    if (step == DECIDE) begin
      work <= {1'b0, (in_gate || (phase_before == ACQUIRING && line_found)) ? line_edge : line_forecast, 8'd0};
    end else if (step == SECTIONS) begin
      case (op)
        OP_LOAD: begin
          work <= {1'b0, (section == 2'd1) ? section_value[0] : section_value[1]};
        end
        OP_SUB_LOW: begin
          work[10:0] <= add_sum[10:0];
        end
        OP_SUB_HIGH: begin
          work[21:11] <= add_sum[10:0];
        end
        OP_SHIFT: begin
          work <= work_shifted;
        end
        default: begin
        end
      endcase
    end
  end

  // Load the sections at a first edge, or update them
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 3; n++) begin
        section_value[n] <= '0;
      end
    end else if (step == DECIDE) begin
      if (phase_before == EMPTY && line_found) begin
        for (int n = 0; n < 3; n++) begin
          section_value[n] <= {line_edge, 8'd0};
        end
      end
    end else if (step == SECTIONS) begin
      if (op == OP_ADD_LOW) begin
        section_value[section][10:0] <= add_sum[10:0];
      end else if (op == OP_ADD_HIGH) begin
        section_value[section][20:11] <= add_sum[9:0];
      end
    end
  end

  // Tabulate the sums for every k
  for (genvar kk = 0; kk < 8; kk++) begin : g_term_k
    for (genvar bb = 0; bb < 8; bb++) begin : g_term_bits
      if (kk >= 1 && kk <= 6) begin : g_used
        assign term_rom[kk*8 + bb] = term_of(kk, bb);
      end else begin : g_unused
        assign term_rom[kk*8 + bb] = '0;
      end
    end
  end

  // Multiply serially, low bit first, keeping the two bits below the rounding point.
  // The bits are read from zero-extended copies, because bit_index runs past bit 20 after the last product step.
  always_comb begin
    for (int n = 0; n < 3; n++) begin
      section_bits[n] = 32'(section_value[n]);
    end
  end

  always_ff @(posedge gclk) begin
    term <= term_rom[{k, section_bits[2][bit_index], section_bits[1][bit_index], section_bits[0][bit_index]}];
  end

  assign accumulator_sum = 18'(accumulator) + term;

  always_ff @(posedge gclk) begin
    if (step != PRODUCT) begin
      accumulator <= '0;
    end else if (bit_index != 5'd0) begin
      accumulator <= accumulator_sum[17:1];
      low_bits    <= {accumulator_sum[0], low_bits[1]};
    end
  end

  // Round to quarter pixels and clamp
  always_ff @(posedge gclk) begin
    rounded <= {accumulator, low_bits[1]} + 18'(low_bits[0]);
  end

  // Store the forecast for the next good line
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 8; n++) begin
        forecast_table[n] <= '0;
      end
      tracked_table <= '0;
    end else if (step == STORE) begin
      if (rounded < 0) begin
        forecast_table[line_info.slot + 3'd1] <= '0;
      end else if (rounded > 18'sd8191) begin
        forecast_table[line_info.slot + 3'd1] <= 13'd8191;
      end else begin
        forecast_table[line_info.slot + 3'd1] <= 13'(rounded);
      end
      tracked_table[line_info.slot + 3'd1] <= (phase == TRACKING);
    end
  end

  // Note the scan's first line with a tracked forecast, all ones until there is one
  always_ff @(posedge gclk) begin
    line_next <= line_info.line + 20'd1;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      first_tracked_line <= '1;
      first_tracked_scan <= '0;
    end else if (step == STORE) begin
      if (line_info.first) begin
        first_tracked_scan <= line_info.scan;
        first_tracked_line <= (phase == TRACKING) ? line_next : '1;
      end else if ((phase == TRACKING) && (first_tracked_line == '1)) begin
        first_tracked_line <= line_next;
      end
    end
  end

endmodule
