// Scan shift testbench

package scan_check_pkg;
  int macros = 0;
  int accesses = 0;
  longint clk0_edges [string];
  longint clk1_edges [string];
endpackage

// Flag any SRAM access while scan_en is 1
module scan_macro_watch (
  input logic clk0,
  input logic csb0,
  input logic clk1,
  input logic csb1,
  input logic scan_en
);

  string name;

  initial begin
    name = $sformatf("%m");
    scan_check_pkg::macros++;
    scan_check_pkg::clk0_edges[name] = 0;
    scan_check_pkg::clk1_edges[name] = 0;
  end

  always @(posedge clk0) begin
    if (scan_en !== 1'b0) begin
      scan_check_pkg::clk0_edges[name]++;
      if (csb0 !== 1'b1) begin
        scan_check_pkg::accesses++;
        if (scan_check_pkg::accesses <= 10)
          $error("%m: csb0 is %b at a clk0 edge while scan_en is %b", csb0, scan_en);
      end
    end
  end

  always @(posedge clk1) begin
    if (scan_en !== 1'b0) begin
      scan_check_pkg::clk1_edges[name]++;
      if (csb1 !== 1'b1) begin
        scan_check_pkg::accesses++;
        if (scan_check_pkg::accesses <= 10)
          $error("%m: csb1 is %b at a clk1 edge while scan_en is %b", csb1, scan_en);
      end
    end
  end

endmodule

module scan_tb;

  localparam int  CHAINS = 16;
  localparam real PERIOD = 40.0;
  localparam int  MAX_BITS = 8192;
  localparam int  ORDER_SAMPLES = 8;

  // Hold the register clock for a few cycles in the random pattern, so that a chain that mixes the two clocks
  // loses or repeats bits there.
  localparam int  REG_PAUSE_START = 900;
  localparam int  REG_PAUSE_CYCLES = 37;

  logic                clk = 1'b0;
  logic                reg_clk = 1'b0;
  logic                rst_n = 1'b1;
  logic                reg_rst_n = 1'b1;
  logic                scan_en = 1'b1;
  logic                test_mode = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;
  logic                pix_tready;
  logic [63:0]         rec_tdata;
  logic                rec_tvalid;
  logic                rec_tlast;
  logic                reg_ack;
  logic [31:0]         reg_rdata;

  edc_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .pix_tdata  (64'h0),
    .pix_tvalid (1'b0),
    .pix_tlast  (1'b0),
    .pix_tuser  (1'b0),
    .pix_tready (pix_tready),
    .rec_tdata  (rec_tdata),
    .rec_tvalid (rec_tvalid),
    .rec_tlast  (rec_tlast),
    .rec_tready (1'b0),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (8'h0),
    .reg_wdata  (32'h0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_order_probe probe ();

  bind sky130_sram_2kbyte_1rw1r_32x512_8 scan_macro_watch watch (
    .clk0(clk0), .csb0(csb0), .clk1(clk1), .csb1(csb1), .scan_en(scan_tb.scan_en));
  bind sky130_sram_1kbyte_1rw1r_32x256_8 scan_macro_watch watch (
    .clk0(clk0), .csb0(csb0), .clk1(clk1), .csb1(csb1), .scan_en(scan_tb.scan_en));

  int    length [CHAINS];
  bit    on_reg_clk [CHAINS];
  int    pattern_bits [CHAINS];
  int    total_bits [CHAINS];
  logic  stream [CHAINS][MAX_BITS];
  logic  observed [CHAINS][MAX_BITS];
  bit    misplaced [CHAINS][MAX_BITS];
  int    expected_macros = -1;
  int    failures = 0;
  int    clocked;
  longint edges;

  // Clocks
  initial begin
    forever begin
      #(PERIOD / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(PERIOD / 4.0);
    for (int cycle = 0; ; cycle++) begin
      #(PERIOD / 2.0);
      if (cycle < REG_PAUSE_START || cycle >= REG_PAUSE_START + REG_PAUSE_CYCLES)
        reg_clk = 1'b1;
      #(PERIOD / 2.0);
      reg_clk = 1'b0;
    end
  end

  // Read the chain list
  task automatic read_chains();
    string clock_name;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", i), length[i]) ||
          !$value$plusargs($sformatf("chain%0d_clock=%%s", i), clock_name)) begin
        $error("no length or clock given for chain %0d", i);
        $finish;
      end
      if (clock_name == "reg_clk")
        on_reg_clk[i] = 1;
      else if (clock_name == "clk")
        on_reg_clk[i] = 0;
      else begin
        $error("chain %0d: unknown clock %s", i, clock_name);
        $finish;
      end

      // Send alternating bits, then pseudo-random bits, then zeros as long as the chain
      pattern_bits[i] = length[i] + 101;
      total_bits[i] = 2 * pattern_bits[i] + length[i];
      if (length[i] < 1 || total_bits[i] > MAX_BITS) begin
        $error("chain %0d: length %0d out of range", i, length[i]);
        $finish;
      end
    end
    if (!$value$plusargs("macros=%d", expected_macros)) begin
      $error("no macro count given");
      $finish;
    end
  endtask

  // Build each chain's stream, with its own phase and seed so that swapped outputs show
  task automatic build_streams();
    logic [31:0] lfsr;
    for (int i = 0; i < CHAINS; i++) begin
      lfsr = 32'hACE1_0000 ^ (32'h9E37_79B9 * (i + 1));
      for (int k = 0; k < total_bits[i]; k++) begin
        if (k < pattern_bits[i]) begin
          stream[i][k] = (k + i) % 2;
        end else if (k < 2 * pattern_bits[i]) begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          stream[i][k] = lfsr[0];
        end else begin
          stream[i][k] = 1'b0;
        end
      end
    end
  endtask

  // Mark each flop that does not hold the bit of its list position, which a swapped scan order causes.
  // Sample at the end of the alternating bits, where neighbours differ, and in the pseudo-random bits.
  task automatic check_order(int i, int cycle);
    for (int position = 0; position < length[i]; position++)
      if (probe.flop(i, position) !== stream[i][cycle - 1 - position])
        misplaced[i][position] = 1;
  endtask

  // Report the flops out of their list position
  task automatic report_order(int i);
    int wrong;
    int first;
    wrong = 0;
    first = -1;
    for (int position = 0; position < length[i]; position++) begin
      if (misplaced[i][position]) begin
        wrong++;
        if (first < 0)
          first = position;
      end
    end
    if (wrong == 0) begin
      $display("scan: chain %2d order matches the chain list at %0d samples", i, ORDER_SAMPLES + 1);
    end else begin
      failures++;
      $error("chain %0d: %0d of %0d flops hold the wrong bit, the first at position %0d", i, wrong, length[i], first);
    end
  endtask

  // Shift every chain of one clock domain, sampling scan_out and driving scan_in on the falling edge
  task automatic shift_domain(bit reg_domain);
    int cycle;
    bit busy;
    cycle = 0;
    do begin
      if (reg_domain)
        @(negedge reg_clk);
      else
        @(negedge clk);
      busy = 0;
      for (int i = 0; i < CHAINS; i++) begin
        if (on_reg_clk[i] != reg_domain || cycle >= total_bits[i])
          continue;
        if (cycle == pattern_bits[i] || (cycle > 2 * pattern_bits[i] - ORDER_SAMPLES && cycle <= 2 * pattern_bits[i]))
          check_order(i, cycle);
        observed[i][cycle] = scan_out[i];
        scan_in[i] = stream[i][cycle];
        busy = 1;
      end
      cycle++;
    end while (busy);
    $display("scan: %s domain shifted %0d cycles", reg_domain ? "reg_clk" : "clk", cycle - 1);
  endtask

  // Find the delay at which the random part of the stream came out, or -1
  function automatic int find_delay(int i);
    int first;
    int last;
    first = pattern_bits[i];
    last = 2 * pattern_bits[i] - 1;
    for (int delay = 0; delay <= 2 * length[i] + 2; delay++) begin
      bit matched;
      if (last + delay >= total_bits[i])
        break;
      matched = 1;
      for (int k = first; k <= last && matched; k++)
        if (observed[i][k + delay] !== stream[i][k])
          matched = 0;
      if (matched)
        return delay;
    end
    return -1;
  endfunction

  // Compare each chain's output with its input, delayed by the chain's length
  task automatic check_chain(int i);
    int mismatches;
    int delay;
    mismatches = 0;
    for (int k = length[i]; k < total_bits[i]; k++)
      if (observed[i][k] !== stream[i][k - length[i]])
        mismatches++;
    if (mismatches == 0) begin
      $display("scan: chain %2d (%s) length %4d, %4d bits out intact after %4d cycles, pass", i,
               on_reg_clk[i] ? "reg_clk" : "clk", length[i], total_bits[i] - length[i], length[i]);
    end else begin
      delay = find_delay(i);
      failures++;
      if (delay >= 0)
        $error("chain %0d: %0d of %0d bits differ, the pattern came out after %0d cycles, expected %0d", i,
               mismatches, total_bits[i] - length[i], delay, length[i]);
      else
        $error("chain %0d: %0d of %0d bits differ, and the pattern is not found at any delay", i,
               mismatches, total_bits[i] - length[i]);
    end
  endtask

  initial begin
    read_chains();
    build_streams();
    $display("scan: scan_en 1, test_mode 1, clk and reg_clk at %0.1f ns, reg_clk held for cycles %0d to %0d", PERIOD,
             REG_PAUSE_START, REG_PAUSE_START + REG_PAUSE_CYCLES - 1);

    // Shift both domains at once
    fork
      shift_domain(0);
      shift_domain(1);
    join

    // Check each chain
    for (int i = 0; i < CHAINS; i++) begin
      check_chain(i);
      report_order(i);
    end

    // Check that every SRAM was watched
    $display("scan: %0d macros watched for access while scan_en is 1", scan_check_pkg::macros);
    if (scan_check_pkg::macros != expected_macros) begin
      failures++;
      $error("%0d macros watched, the netlist has %0d", scan_check_pkg::macros, expected_macros);
    end

    // Count the SRAM clock edges and accesses. A macro whose clocks stand still cannot be
    // accessed, but its chip selects then go unchecked, so it is named.
    clocked = 0;
    edges = 0;
    foreach (scan_check_pkg::clk0_edges[name]) begin
      edges += scan_check_pkg::clk0_edges[name] + scan_check_pkg::clk1_edges[name];
      if (scan_check_pkg::clk0_edges[name] > 0 && scan_check_pkg::clk1_edges[name] > 0)
        clocked++;
      else
        $display("scan: %s saw no edge on one of its clocks while scan_en is 1", name);
    end
    $display("scan: %0d of %0d macros clocked on both ports, %0d clock edges, %0d accesses while scan_en is 1 (limit 0)",
             clocked, scan_check_pkg::macros, edges, scan_check_pkg::accesses);
    if (edges == 0) begin
      failures++;
      $error("no macro clock edge while scan_en is 1, so the access check saw nothing");
    end
    if (scan_check_pkg::accesses != 0)
      failures++;

    // Report
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d chain or macro faults", failures);
      $error("scan shift check failed");
    end
    $finish;
  end

endmodule
