// Four-state reset check of edc_top

module reset_x_tb;

  localparam real CLK_NS   = 9.52;
  localparam real REG_NS   = 40.0;
  localparam real RESET_NS = 320.0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic [63:0] pix_tdata = '0;
  logic        pix_tvalid = 1'b0;
  logic        pix_tlast = 1'b0;
  logic        pix_tuser = 1'b0;
  logic        pix_tready;
  logic [63:0] rec_tdata;
  logic        rec_tvalid;
  logic        rec_tlast;
  logic        rec_tready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  edc_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .pix_tdata  (pix_tdata),
    .pix_tvalid (pix_tvalid),
    .pix_tlast  (pix_tlast),
    .pix_tuser  (pix_tuser),
    .pix_tready (pix_tready),
    .rec_tdata  (rec_tdata),
    .rec_tvalid (rec_tvalid),
    .rec_tlast  (rec_tlast),
    .rec_tready (rec_tready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'h0000),
    .scan_out   (scan_out)
  );

  int  errors = 0;
  int  records = 0;
  bit  core_armed = 0;
  bit  reg_armed = 0;
  int  lines_sent = 0;

  // records as they leave, and the line image of the walk scans
  logic [127:0] received [$];
  longint       received_at [$];
  logic [63:0]  first_beat;
  longint       cycles = 0;
  bit           walk_traffic = 0;
  int           walk_line = 0;

  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #(3.3);
    forever #(REG_NS / 2.0) reg_clk = ~reg_clk;
  end

  function automatic void fail(string message);
    $error("%s", message);
    errors++;
  endfunction

  // watch the control outputs once a reset has acted
  always begin
    @(posedge clk);
    #(CLK_NS / 2.0);
    if (core_armed) begin
      if ($isunknown(pix_tready))
        fail($sformatf("pix_tready unknown at %0.1f ns", $realtime));
      if ($isunknown(rec_tvalid))
        fail($sformatf("rec_tvalid unknown at %0.1f ns", $realtime));
      if ($isunknown(rec_tlast))
        fail($sformatf("rec_tlast unknown at %0.1f ns (rec_tvalid %b, rec_tdata %h)", $realtime, rec_tvalid,
                       rec_tdata));
      if (rec_tvalid === 1'b1 && $isunknown(rec_tdata))
        fail($sformatf("rec_tdata %h unknown in a valid beat at %0.1f ns", rec_tdata, $realtime));
      if (rec_tvalid === 1'b1 && rec_tlast === 1'b1)
        records++;
      if (rec_tvalid === 1'b1 && rec_tready === 1'b1 && rec_tlast === 1'b0)
        first_beat = rec_tdata;
      if (rec_tvalid === 1'b1 && rec_tready === 1'b1 && rec_tlast === 1'b1) begin
        received.push_back({rec_tdata, first_beat});
        received_at.push_back(cycles);
      end
    end
  end

  always @(posedge clk)
    cycles++;

  always begin
    @(posedge reg_clk);
    #(REG_NS / 2.0);
    if (reg_armed) begin
      if ($isunknown(reg_ack))
        fail($sformatf("reg_ack unknown at %0.1f ns", $realtime));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        fail($sformatf("reg_rdata %h unknown with reg_ack at %0.1f ns", reg_rdata, $realtime));
    end
  end

  // pulse one or both resets at the minimum length
  task automatic reset_pulse(bit core, bit register, string what);
    @(posedge clk);
    #(CLK_NS * 0.2);
    if (core)
      rst_n = 1'b0;
    if (register)
      reg_rst_n = 1'b0;
    #(CLK_NS);
    core_armed = core_armed | core;
    reg_armed = reg_armed | register;
    #(RESET_NS - CLK_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("reset_x_tb: %s released at %0.1f ns", what, $realtime);
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    int cycles;
    @(posedge reg_clk);
    #(REG_NS * 0.1);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 100);
    if (cycles >= 100)
      fail($sformatf("no reg_ack for a write to %02h", address));
    #(REG_NS * 0.1);
    reg_req = 1'b0;
    reg_we = 1'b0;
  endtask

  // Line image: bright inside the edge at pixel 1000, with a dark spot on lines 12 to
  // 15 of every 24, or in the walk scans a crack down column 880 from line 38 and one
  // along line 40 from column 900 to 990
  function automatic logic [7:0] pixel_at(int x);
    if (x >= 1000)
      return 8'd20;
    if (!walk_traffic)
      return (lines_sent % 24 >= 12 && lines_sent % 24 < 16 && x >= 960 && x < 972) ? 8'd10 : 8'd200;
    if ((walk_line >= 38 && walk_line <= 48 && x == 880) || (walk_line == 40 && x >= 900 && x <= 990))
      return 8'd140;
    return 8'd200;
  endfunction

  task automatic send_line(bit tuser);
    int beat;
    int stalled;
    beat = 0;
    stalled = 0;
    while (beat < 256) begin
      @(posedge clk);
      #(CLK_NS * 0.1);
      for (int j = 0; j < 8; j++)
        pix_tdata[8*j +: 8] = pixel_at(8 * beat + j);
      pix_tvalid = 1'b1;
      pix_tlast = (beat == 255);
      pix_tuser = tuser && (beat == 0);

      // count the beat if it is taken at the next edge
      #(CLK_NS * 0.4);
      if (pix_tready === 1'b1) begin
        beat++;
        stalled = 0;
      end else begin
        stalled++;
      end

      // pix_tready waits for the reload after rst_n, but never this long
      if (stalled > 2000) begin
        fail($sformatf("pix_tready low for 2000 cycles in line %0d", lines_sent));
        $display("BENCH FAIL pix_tready stuck low");
        $finish;
      end
    end
    @(posedge clk);
    #(CLK_NS * 0.1);
    pix_tvalid = 1'b0;
    pix_tlast = 1'b0;
    pix_tuser = 1'b0;
    lines_sent++;
  endtask

  task automatic send_walk_scan();
    walk_traffic = 1;
    for (int line = 0; line < 64; line++) begin
      walk_line = line;
      send_line(line == 0);
    end
    walk_traffic = 0;
  endtask

  // wait for the records of a walk scan, from the first one at index `first`
  task automatic wait_records(int first, int count, string what);
    int waited;
    waited = 0;
    while (received.size() < first + count && waited < 40000) begin
      @(posedge clk);
      waited++;
    end
    if (received.size() < first + count)
      fail($sformatf("%s: %0d of %0d records in 40000 cycles", what, received.size() - first, count));
  endtask

  // A long walk, timed on one scan and cut by rst_n half-way on the next. The walk
  // starts a few words of raster scan after the record of the walk before it leaves.
  task automatic reset_in_walk();
    int measured;
    int first;
    int half;
    logic [127:0] expected [$];

    // scans of 64 lines that track the edge, without the ridge class
    reg_write(8'h10, 32'd64);
    reg_write(8'h14, 32'h0018_0001);
    reg_write(8'h17, 32'h05A2_8008);
    reg_write(8'h01, 32'h0000_0201);
    repeat (20)
      @(posedge reg_clk);

    // time the walk
    first = received.size();
    send_walk_scan();
    wait_records(first, 3, "walk scan");
    if (received.size() != first + 3 || received[first + 1][63:60] != 4'd2
        || received[first + 2][63:60] != 4'd2) begin
      fail($sformatf("walk scan: %0d records, expected a scan end and two cracks", received.size() - first));
      return;
    end
    for (int i = 1; i < 3; i++)
      expected.push_back(received[first + i]);
    measured = int'(received_at[first + 2] - received_at[first + 1]);
    half = measured / 2;
    $display("reset_x_tb: a walk of %0d pixels left its record %0d cycles after the one before it",
             expected[1][96:84], measured);

    // the same scan, with rst_n half-way through the walk
    first = received.size();
    send_walk_scan();
    wait_records(first, 2, "walk scan before rst_n");
    repeat (half)
      @(posedge clk);
    if (received.size() != first + 2)
      fail($sformatf("%0d records of the walk scan before rst_n, expected 2", received.size() - first));
    reset_pulse(1, 0, "rst_n in the walk");

    // the next scan gives the same cracks
    first = received.size();
    send_walk_scan();
    wait_records(first, 3, "walk scan after rst_n");
    for (int i = 0; i < 2; i++)
      if (received.size() > first + 1 + i && received[first + 1 + i] !== expected[i])
        fail($sformatf("crack record %h after rst_n in the walk, %h before it", received[first + 1 + i],
                       expected[i]));
  endtask

  initial begin
    // both resets from time 0, as at power-on
    #(CLK_NS);
    core_armed = 1;
    reg_armed = 1;
    #(RESET_NS - CLK_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("reset_x_tb: power-on resets released at %0.1f ns", $realtime);
    repeat (20)
      @(posedge reg_clk);

    // short scans that track an edge, with a ridge class
    reg_write(8'h10, 32'd24);
    reg_write(8'h14, 32'h0018_0001);
    reg_write(8'h17, 32'h15A2_8008);
    reg_write(8'h01, 32'h0000_0101);
    repeat (20)
      @(posedge reg_clk);

    // traffic with each reset alone, then both
    for (int line = 0; line < 60; line++) begin
      send_line(line % 24 == 0);
      if (line == 20)
        reset_pulse(1, 0, "rst_n alone");
      if (line == 40)
        reset_pulse(0, 1, "reg_rst_n alone");
    end
    repeat (5000)
      @(posedge clk);
    reset_pulse(1, 1, "both resets");
    repeat (200)
      @(posedge clk);
    reset_in_walk();

    $display("reset_x_tb: %0d lines, %0d records seen", lines_sent, records);
    if (records == 0)
      fail("no record left the block, so record data was not checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
