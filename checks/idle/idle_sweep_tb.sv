// Idle scan-end sweep

module idle_sweep_tb #(
  parameter int LANES = 4
);

  localparam logic [7:0] ADDR_CONTROL     = 8'h01;
  localparam logic [7:0] ADDR_STATUS      = 8'h02;
  localparam logic [7:0] ADDR_IDLE_CYCLES = 8'h11;
  localparam logic [3:0] TYPE_SCAN_END    = 4'd7;
  localparam logic [1:0] REASON_IDLE      = 2'd1;
  localparam real        RESET_NS         = 320.0;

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

  edc_top #(
    .LANES (LANES)
  ) dut (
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
    .scan_in    (16'h0),
    .scan_out   (scan_out)
  );

  // Word pacing of the input stage, read only for the report
  logic pace;
  assign pace = dut.u_line_store.u_pix_in.pace;

  // Clocks
  real clk_period = 9.52;
  real reg_period = 40.0;
  real clk_drive;
  real clk_sample;
  real reg_drive;
  real reg_sample;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_drive = 0.1 * clk_period;
    clk_sample = 0.5 * clk_period;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    reg_drive = 0.1 * reg_period;
    reg_sample = 0.5 * reg_period;
    #(3.3);
    forever begin
      #(reg_period / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  longint edge_count = 0;

  always @(posedge clk)
    edge_count++;

  // Run settings
  int idle_cycles = 65535;
  int effective_idle;
  int early_first = 0;
  int early_last = 0;
  int pause_first = 0;
  int pause_last = 7;
  int gap_first = 0;
  int gap_last = 0;
  int inline_pause;

  // Errors
  int    errors = 0;
  string first_error = "";

  function automatic void fail(string message);
    $display("sweep: error at edge %0d: %s", edge_count, message);
    if (errors == 0)
      first_error = message;
    errors++;
  endfunction

  // Record sink
  logic [63:0] first_beat;
  bit          first_held = 0;
  logic [63:0] ends_beat [$];
  int          other_records = 0;

  always begin
    @(posedge clk);
    #(clk_sample);
    if (rst_n && rec_tvalid === 1'b1) begin
      if (!rec_tlast) begin
        if (first_held)
          fail($sformatf("packet of more than two beats after %h", first_beat));
        first_beat = rec_tdata;
        first_held = 1;
      end else if (!first_held) begin
        fail($sformatf("packet of one beat %h", rec_tdata));
      end else begin
        first_held = 0;
        if (first_beat[63:60] == TYPE_SCAN_END) begin
          ends_beat.push_back(first_beat);
        end else begin
          other_records++;
          $display("sweep: record of type %0d: %h %h", first_beat[63:60], rec_tdata, first_beat);
        end
      end
    end
  end

  // Register port: the request is held until reg_ack
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(posedge reg_clk);
    #(reg_drive);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    forever begin
      #(reg_sample - reg_drive);
      if (reg_ack === 1'b1)
        break;
      @(posedge reg_clk);
      #(reg_drive);
      waited++;
      if (waited > 200) begin
        fail($sformatf("no reg_ack at address %02h", address));
        break;
      end
    end
    read_data = reg_rdata;
    @(posedge reg_clk);
    #(reg_drive);
    reg_req = 1'b0;
    reg_we = 1'b0;
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  // wait for a status bit to clear, and return the status
  task automatic wait_status(int bit_index, output logic [31:0] status);
    for (int i = 0; i < 400; i++) begin
      reg_access(1'b0, ADDR_STATUS, '0, status);
      if (!status[bit_index])
        return;
    end
    fail($sformatf("STATUS bit %0d still set after 400 reads", bit_index));
  endtask

  // Pixel source, driven just after each clock edge
  longint accepted_edge = 0;
  int     gap_taken = 0;
  int     line_gap = 0;
  bit     pace_taken = 0;

  task automatic next_edge();
    @(posedge clk);
    #(clk_drive);
  endtask

  task automatic idle(int cycles);
    pix_tvalid = 1'b0;
    pix_tlast = 1'b0;
    pix_tuser = 1'b0;
    repeat (cycles)
      next_edge();
  endtask

  // offer one beat until an edge takes it
  task automatic send_beat(logic [63:0] data, bit last, bit user);
    bit ready;
    longint previous;
    previous = accepted_edge;
    pix_tvalid = 1'b1;
    pix_tdata = data;
    pix_tlast = last;
    pix_tuser = user;
    do begin
      #(clk_sample - clk_drive);
      ready = pix_tready;
      pace_taken = pace;
      @(posedge clk);
      #(clk_drive);
    end while (!ready);
    accepted_edge = edge_count;
    gap_taken = int'(accepted_edge - previous - 1);
    pix_tvalid = 1'b0;
  endtask

  // one line of 256 beats, with a pause before beat pause_at (counted from 1) and
  // another before beat 255
  task automatic send_line(bit user, int pause_at = 0, int pause = 0, int early = 0);
    for (int beat = 1; beat <= 256; beat++) begin
      if (beat == 255)
        idle(early);
      if (beat == pause_at)
        idle(pause);
      send_beat({8{8'(beat)}}, beat == 256, user && beat == 1);
      if (beat == 1)
        line_gap = gap_taken;
    end
  endtask

  function automatic string ends_text();
    string text;
    text = "";
    foreach (ends_beat[i])
      text = {text, $sformatf(" scan %0d lines %0d reason %0d;", ends_beat[i][59:48], ends_beat[i][47:28],
                              ends_beat[i][27:26])};
    return text;
  endfunction

  // wait until the scan ends of a trial are in: one of three lines, or two and then one
  task automatic collect_ends(output int ended, output string text);
    longint limit;
    limit = edge_count + 20_000 + 4 * effective_idle;
    while (!(ends_beat.size() >= 2 || (ends_beat.size() == 1 && ends_beat[0][47:28] == 20'd3))) begin
      next_edge();
      if (edge_count > limit)
        break;
    end
    text = ends_text();
    ended = -1;
    if (ends_beat.size() == 1 && ends_beat[0][47:28] == 20'd3 && ends_beat[0][27:26] == REASON_IDLE)
      ended = 0;
    if (ends_beat.size() == 2 && ends_beat[0][47:28] == 20'd2 && ends_beat[1][47:28] == 20'd1
        && ends_beat[0][27:26] == REASON_IDLE && ends_beat[1][27:26] == REASON_IDLE
        && ends_beat[1][59:48] == ends_beat[0][59:48] + 12'd1)
      ended = 1;
    repeat (1000)
      next_edge();
    if (ends_beat.size() > 2)
      ended = -1;
  endtask

  // Trial: two lines, the second with a pause before its last beat, the gap, and a
  // third line without pix_tuser, then a gap long enough to end every scan
  task automatic trial(int early, int pause, int gap);
    longint last_edge;
    bit last_pace;
    int ended;
    string text;
    string outcome;
    ends_beat.delete();
    send_line(1'b1);
    send_line(1'b0, 256, pause, early);
    last_edge = accepted_edge;
    last_pace = pace_taken;
    idle(gap);
    send_line(1'b0);
    if (line_gap != gap)
      fail($sformatf("gap of %0d cycles asked, %0d taken", gap, line_gap));
    idle(effective_idle + 200);
    collect_ends(ended, text);
    outcome = "unknown";
    if (ended == 1)
      outcome = "ended";
    else if (ended == 0)
      outcome = "continued";
    else
      fail($sformatf("pause %0d gap %0d: scan ends not one of the two outcomes:%s", pause, gap, text));
    $display("TRIAL lanes %0d idle_cycles %0d early %0d pause %0d pace %0d gap %0d last_beat %0d outcome %s", LANES,
             idle_cycles, early, pause, last_pace, line_gap, last_edge, outcome);
  endtask

  // Pauses inside lines: within one line and before another's last beat, then no gap
  task automatic inline_trial();
    ends_beat.delete();
    send_line(1'b1);
    send_line(1'b0, 129, inline_pause);
    send_line(1'b0, 256, inline_pause);
    idle(effective_idle + 200);
    collect_ends_inline();
  endtask

  task automatic collect_ends_inline();
    longint limit;
    bit kept;
    string text;
    string outcome;
    limit = edge_count + 20_000 + 4 * effective_idle;
    while (ends_beat.size() == 0 && edge_count <= limit)
      next_edge();
    repeat (1000)
      next_edge();
    text = ends_text();
    kept = ends_beat.size() == 1 && ends_beat[0][47:28] == 20'd3 && ends_beat[0][27:26] == REASON_IDLE;
    if (!kept)
      fail($sformatf("pauses of %0d cycles inside lines: scan ends%s", inline_pause, text));
    outcome = kept ? "continued" : "ended";
    $display("INLINE lanes %0d idle_cycles %0d pause %0d outcome %s", LANES, idle_cycles, inline_pause, outcome);
  endtask

  initial begin
    logic [31:0] status;
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("early_first=%d", early_first));
    void'($value$plusargs("early_last=%d", early_last));
    void'($value$plusargs("pause_first=%d", pause_first));
    void'($value$plusargs("pause_last=%d", pause_last));
    effective_idle = idle_cycles < 16 ? 16 : idle_cycles;
    gap_first = effective_idle;
    gap_last = effective_idle + 12;
    void'($value$plusargs("gap_first=%d", gap_first));
    void'($value$plusargs("gap_last=%d", gap_last));
    inline_pause = effective_idle + 100;
    $display("sweep: lanes %0d, IDLE_CYCLES %0d, pauses %0d to %0d, gaps %0d to %0d", LANES, idle_cycles,
             pause_first, pause_last, gap_first, gap_last);

    // power-on resets, then the reload of the settings
    repeat (2)
      @(posedge clk);
    #(RESET_NS - $realtime);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (12)
      @(posedge reg_clk);
    wait_status(0, status);

    // commit IDLE_CYCLES and see its tag become active
    reg_write(ADDR_IDLE_CYCLES, 32'(idle_cycles));
    reg_write(ADDR_CONTROL, 32'h0000_5A01);
    wait_status(0, status);
    if (status[1])
      fail("commit refused");
    reg_write(ADDR_CONTROL, 32'h0000_5A02);
    wait_status(2, status);
    if (status[15:8] != 8'h5A)
      fail($sformatf("active tag %02h after the commit", status[15:8]));
    next_edge();

    // sweep the gap at each pause before the last beat
    for (int early = early_first; early <= early_last; early++)
      for (int pause = pause_first; pause <= pause_last; pause++)
        for (int gap = gap_first; gap <= gap_last; gap++)
          trial(early, pause, gap);
    inline_trial();

    if (other_records > 0)
      $display("sweep: %0d records other than scan ends", other_records);
    if (errors == 0)
      $display("SWEEP PASS after %0d edges", edge_count);
    else
      $display("SWEEP FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  end

endmodule
