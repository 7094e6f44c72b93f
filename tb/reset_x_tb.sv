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
    end
  end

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

  // a wafer line: bright inside the edge at pixel 1000, a dark spot on lines 12 to 15
  task automatic send_line(bit tuser);
    int beat;
    int stalled;
    logic [7:0] pixel;
    beat = 0;
    stalled = 0;
    while (beat < 256) begin
      @(posedge clk);
      #(CLK_NS * 0.1);
      for (int j = 0; j < 8; j++) begin
        pixel = (8 * beat + j < 1000) ? 8'd200 : 8'd20;
        if (lines_sent % 24 >= 12 && lines_sent % 24 < 16 && 8 * beat + j >= 960 && 8 * beat + j < 972)
          pixel = 8'd10;
        pix_tdata[8*j +: 8] = pixel;
      end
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

    $display("reset_x_tb: %0d lines, %0d records seen", lines_sent, records);
    if (records == 0)
      fail("no record left the block, so record data was not checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d unknown outputs", errors);
    $finish;
  end

endmodule
