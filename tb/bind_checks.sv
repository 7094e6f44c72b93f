// Checks bound into the design

// Stack reads of the region grower, whose stack holds entries 0 to 62
module grower_stack_check (
  input logic       clk,
  input logic       rst_n,
  input logic       below_empty,
  input logic [5:0] below_less,
  input logic       pop
);

  import bench_pkg::*;

  bit     reset_seen = 0;
  bit     word_outside = 0;
  int     reads = 0;
  int     used = 0;
  longint first_read = -1;
  longint first_use = -1;

  initial begin
    wait (!rst_n);
    reset_seen = 1;
  end

  // The grower reads stack[below_less] into its word register at every edge
  // with entries below the top, and loads the top entry from that word at a pop.
  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      if (pop && !below_empty && word_outside) begin
        used++;
        if (first_use < 0)
          first_use = bench_log::cycle;
        bench_log::error($sformatf("%m: a pop takes a stack word read from entry 63"));
      end
      if (!below_empty) begin
        word_outside = below_less > 6'd62;
        if (word_outside) begin
          reads++;
          if (first_read < 0)
            first_read = bench_log::cycle;
        end
      end
    end
  end

  final
    $display("checks: grower stack reads past entry 62: %0d (first at cycle %0d), used %0d (first at cycle %0d)",
             reads, first_read, used, first_use);

endmodule

// Section reads of the contour predictor, which keeps sections 0 to 2
module predictor_section_check (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] step,
  input logic [2:0] op,
  input logic [1:0] section
);

  import bench_pkg::*;

  // step and operation codes of contour_predictor
  localparam logic [2:0] SECTIONS    = 3'd4;
  localparam logic [2:0] OP_SUB_LOW  = 3'd1;
  localparam logic [2:0] OP_SUB_HIGH = 3'd2;
  localparam logic [2:0] OP_ADD_LOW  = 3'd4;
  localparam logic [2:0] OP_ADD_HIGH = 3'd5;

  bit     reset_seen = 0;
  bit     outside;
  bit     carry_outside = 0;
  bit     sum_used;
  int     reads = 0;
  int     used = 0;
  longint first_read = -1;
  longint first_use = -1;

  initial begin
    wait (!rst_n);
    reset_seen = 1;
  end

  // The shared adder reads section_value[section] in every cycle. Its sum reaches
  // a section or the work register only in the section steps that add or
  // subtract, and its carry only in the high halves, one cycle later.
  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      outside = section > 2'd2;
      if (outside) begin
        reads++;
        if (first_read < 0)
          first_read = bench_log::cycle;
      end
      sum_used = 0;
      if (step == SECTIONS && (op == OP_SUB_LOW || op == OP_ADD_LOW))
        sum_used = outside;
      if (step == SECTIONS && (op == OP_SUB_HIGH || op == OP_ADD_HIGH))
        sum_used = outside || carry_outside;
      if (sum_used) begin
        used++;
        if (first_use < 0)
          first_use = bench_log::cycle;
        bench_log::error($sformatf("%m: section step %0d uses section_value[%0d]", op, section));
      end
      carry_outside = outside;
    end
  end

  final
    $display("checks: predictor section reads past entry 2: %0d (first at cycle %0d), used %0d (first at cycle %0d)",
             reads, first_read, used, first_use);

endmodule

// Neighbours across a scan start in the strip processor
module scan_start_check (
  input logic        clk,
  input logic        rst_n,
  input logic        stepping,
  input logic [1:0]  step_stage,
  input logic [4:0]  step_line,
  input logic [4:0]  last_line,
  input logic [31:0] strip_starts,
  input logic [7:0]  nbr_inside,
  input logic        stream_candidate,
  input logic        data_valid,
  input logic        data_edge,
  input logic [4:0]  data_line,
  input logic        data_up_cut,
  input logic        data_down_cut,
  input logic [31:0] new_up,
  input logic [31:0] new_down
);

  import bench_pkg::*;

  bit     reset_seen = 0;
  bit     start_here;
  bit     start_below;
  int     steps = 0;
  int     words = 0;
  int     edge_words = 0;

  initial begin
    wait (!rst_n);
    reset_seen = 1;
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n) begin

      // neighbourhood steps of the grower and the follower, tested in their third cycle
      if (stepping && step_stage == 2'd2) begin
        start_here = strip_starts[step_line];
        start_below = step_line != last_line && strip_starts[5'(step_line + 5'd1)];
        if (start_here || start_below)
          steps++;
        if (start_here && nbr_inside[2:0] != 3'd0)
          bench_log::error($sformatf("%m: step at strip line %0d takes neighbours above its scan start",
                                     step_line));
        if (start_below && nbr_inside[7:5] != 3'd0)
          bench_log::error($sformatf("%m: step at strip line %0d takes neighbours across the scan start below",
                                     step_line));
      end

      // Words of the search for pixels beside a region, whose words of the lines above
      // and below must be cleared across a scan start. Those words are tested at a
      // line's lead and flush positions too, so these are checked like any other.
      if (stream_candidate && data_valid) begin
        start_here = strip_starts[data_line];
        start_below = data_line != last_line && strip_starts[5'(data_line + 5'd1)];
        if (start_here || start_below) begin
          words++;
          if (data_edge)
            edge_words++;
        end
        if ((start_here && (!data_up_cut || new_up != 32'd0))
            || (start_below && (!data_down_cut || new_down != 32'd0)))
          bench_log::error($sformatf("%m: search at strip line %0d looks across a scan start", data_line));
      end
    end
  end

  final
    $display("checks: neighbours beside a scan start: %0d steps, %0d search words, %0d of them at a lead or flush",
             steps, words, edge_words);

endmodule

// Gated clocks in the idle window of test=idle
module idle_gate_check (
  input logic clk,
  input logic gclk
);

  import bench_pkg::*;

  int cycles = 0;
  int edges = 0;

  initial
    idle_window::gates++;

  // Count the window on the input clock, and every gated edge inside it
  always @(posedge clk) begin
    if (idle_window::open) begin
      cycles++;
      if (cycles > idle_window::cycles)
        idle_window::cycles = cycles;
    end
  end

  always @(posedge gclk) begin
    if (idle_window::open) begin
      if (edges == 0)
        bench_log::error($sformatf("%m: gated clock runs in the idle window"));
      edges++;
      idle_window::edges++;
    end
  end

  final begin
    if (edges > 0)
      $display("checks: %m: %0d gated edges in the idle window", edges);
    if (!idle_window::reported) begin
      idle_window::reported = 1;
      $display("checks: gated clocks in the idle window: %0d cycles, %0d gates, %0d edges",
               idle_window::cycles, idle_window::gates, idle_window::edges);
    end
  end

endmodule

// Visited marks in the strip banks, against a copy of what port 0 wrote
module strip_mark_check (
  input logic         clk_a,
  input logic         clk_b,
  input logic         scan_en,
  input logic [7:0]   en0,
  input logic [7:0]   we0,
  input logic [31:0]  wmask0,
  input logic [71:0]  addr0,
  input logic [255:0] wdata0
);

  import bench_pkg::*;

  logic [31:0] copy [8][512];
  logic [3:0]  known [8][512];
  int          marks = 0;
  int          changed = 0;
  string       where;

  initial begin
    where = $sformatf("%m");
    for (int bank = 0; bank < 8; bank++)
      for (int word = 0; word < 512; word++)
        known[bank][word] = 4'h0;
  end

  // Check each byte written as visited, then keep the write
  function automatic void write(int bank);
    logic [8:0]  address;
    logic [7:0]  old_byte;
    logic [7:0]  new_byte;
    address = addr0[9*bank +: 9];
    for (int j = 0; j < 4; j++) begin
      if (wmask0[4*bank+j]) begin
        old_byte = copy[bank][address][8*j +: 8];
        new_byte = wdata0[32*bank+8*j +: 8];
        if (new_byte[7:6] == 2'b11 && known[bank][address][j]) begin
          marks++;
          if (new_byte[5:0] != old_byte[5:0]) begin
            changed++;
            bench_log::error($sformatf("%s: mark %02h over %02h changes its other bits (strip %s bank %0d word %0d byte %0d)",
                                       where, new_byte, old_byte, bank < 4 ? "A" : "B", bank % 4, address, j));
          end
        end
        copy[bank][address][8*j +: 8] = new_byte;
        known[bank][address][j] = 1'b1;
      end
    end
  endfunction

  always @(posedge clk_a) begin
    if (!scan_en)
      for (int bank = 0; bank < 4; bank++)
        if (en0[bank] && we0[bank])
          write(bank);
  end

  always @(posedge clk_b) begin
    if (!scan_en)
      for (int bank = 4; bank < 8; bank++)
        if (en0[bank] && we0[bank])
          write(bank);
  end

  final
    $display("checks: visited marks: %0d bytes checked, %0d changed other bits", marks, changed);

endmodule

bind region_grower grower_stack_check u_grower_stack_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .below_empty (below_empty),
  .below_less  (below_less),
  .pop         (pop)
);

bind contour_predictor predictor_section_check u_predictor_section_check (
  .clk     (gclk),
  .rst_n   (rst_n),
  .step    (step),
  .op      (op),
  .section (section)
);

bind strip_proc scan_start_check u_scan_start_check (
  .clk              (gclk),
  .rst_n            (rst_n),
  .stepping         (stepping),
  .step_stage       (step_stage),
  .step_line        (step_line),
  .last_line        (last_line),
  .strip_starts     (strip_starts),
  .nbr_inside       (nbr_inside),
  .stream_candidate (stream_candidate),
  .data_valid       (data_valid),
  .data_edge        (data_edge),
  .data_line        (data_line),
  .data_up_cut      (data_up_cut),
  .data_down_cut    (data_down_cut),
  .new_up           (new_up),
  .new_down         (new_down)
);

bind clock_gate idle_gate_check u_idle_gate_check (
  .clk  (clk),
  .gclk (gclk)
);

bind strip_store strip_mark_check u_strip_mark_check (
  .clk_a   (clk_a0),
  .clk_b   (clk_b0),
  .scan_en (scan_en),
  .en0     (en0),
  .we0     (we0),
  .wmask0  (wmask0),
  .addr0   (addr0),
  .wdata0  (wdata0)
);
