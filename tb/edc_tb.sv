// Chimborazo-EDC testbench

module edc_tb;

  import bench_pkg::*;

  // register map
  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_CONTROL     = 8'h01;
  localparam logic [7:0] ADDR_STATUS      = 8'h02;
  localparam logic [7:0] ADDR_SCAN_LENGTH = 8'h10;
  localparam logic [7:0] ADDR_IDLE_CYCLES = 8'h11;
  localparam logic [7:0] ADDR_RIDGE       = 8'h18;
  localparam logic [7:0] ADDR_LINES       = 8'h20;
  localparam logic [7:0] ADDR_SATURATED   = 8'h25;
  localparam logic [31:0] ID_VALUE        = 32'h4544_4350;

  // status bits
  localparam int COMMIT_PENDING   = 0;
  localparam int REFUSED          = 1;
  localparam int SNAPSHOT_PENDING = 2;
  localparam int CORE_RESET       = 3;
  localparam int SCAN_ACTIVE      = 16;
  localparam int STRIP_BUSY       = 17;

  // counter snapshot order, from address 0x20
  localparam int LINES       = 0;
  localparam int SCANS       = 1;
  localparam int RECORDS     = 2;
  localparam int LOST        = 3;
  localparam int LINE_ERRORS = 4;
  localparam int SATURATED   = 5;

  // case limits
  localparam int MAX_ITEMS   = 1 << 19;
  localparam int MAX_CONFIG  = 256;
  localparam int MAX_RECORDS = 1 << 14;
  localparam int MAX_LIMITS  = 64;
  localparam int MAX_ERRORS  = 8;

  // reset length of the specification
  localparam real RESET_NS = 320.0;

  // least cycles from the end of rst_n to the reloaded settings
  localparam int MIN_RELOAD_CYCLES = 8;

  // sink modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD   = 2;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b1;
  logic [63:0] pix_tdata = '0;
  logic        pix_tvalid = 1'b0;
  logic        pix_tlast = 1'b0;
  logic        pix_tuser = 1'b0;
  logic        pix_tready;
  logic [63:0] rec_tdata;
  logic        rec_tvalid;
  logic        rec_tlast;
  logic        rec_tready = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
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
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run control

  string test_name = "workload";
  string stress_case = "strips";
  string reset_case = "short";
  string reload_case = "strips";
  string walk_case = "long_walk";
  string held_case = "many_parts";
  string commit_case = "";
  string scans_case = "";
  string case_root = "tests/cases";
  int    seed = 1;
  real   clk_period = 9.52;
  int    lanes = 4;
  real   reg_period = 40.0;
  longint cycle = 0;
  longint cycle_limit = 900_000;
  record_checker records = new();

  bit finished = 0;

  // Report once and hold the caller, because $finish lets the current process run on.
  task automatic finish_run();
    if (!finished) begin
      finished = 1;
      $display("FIGURE cycles %0d", cycle);
      $display("bench: input stalls: at most %0d in a good line, %0d in a row", most_line_stalls, longest_stall_run);
      if (bench_log::errors == 0) begin
        $display("bench: %s done after %0d cycles", test_name, cycle);
        $display("BENCH PASS");
      end else begin
        $display("bench: %s stopped with %0d errors at %0d cycles", test_name, bench_log::errors, cycle);
        $display("BENCH FAIL %s", bench_log::first_error);
      end
      $finish;
    end
    forever
      @(posedge clk);
  endtask

  // Stop at once when errors pile up, because later checks only repeat them.
  always @(posedge clk) begin
    if (bench_log::errors >= MAX_ERRORS)
      finish_run();
    if (cycle > cycle_limit) begin
      bench_log::error($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
      finish_run();
    end
  end

  // Clocks

  real clk_drive;
  real clk_reset;
  real clk_sample;
  real reg_drive;
  real reg_sample;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_drive = 0.1 * clk_period;
    clk_reset = 0.2 * clk_period;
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

  // Case files

  logic [71:0]  case_beats [0:MAX_ITEMS-1];
  logic [39:0]  case_config [0:MAX_CONFIG-1];
  logic [127:0] case_expect [0:MAX_RECORDS-1];
  logic [63:0]  case_limits [0:MAX_LIMITS-1];
  int           limit_count;
  int           beat_count;
  int           config_count;
  int           commit_writes [$];
  int           expect_count;
  string        case_name;

  // per-case facts derived from the beats
  int case_lines;
  int case_good_lines;
  int case_wrong_lines;
  int case_first_idle;
  int case_last_idle;
  int case_commits;
  int case_marks;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case(string name);
    string folder;
    int beats_in_line;
    bit    tlast_seen;
    folder = {case_root, "/", name};
    case_name = name;
    foreach (case_beats[i])
      case_beats[i] = '0;
    foreach (case_config[i])
      case_config[i] = '0;
    foreach (case_expect[i])
      case_expect[i] = '0;
    if (!file_exists({folder, "/beats.hex"}) || !file_exists({folder, "/config.hex"})
        || !file_exists({folder, "/expect.hex"})) begin
      bench_log::error($sformatf("case %s: missing beats.hex, config.hex or expect.hex in %s", name, folder));
      finish_run();
    end
    $readmemh({folder, "/beats.hex"}, case_beats);
    $readmemh({folder, "/config.hex"}, case_config);
    $readmemh({folder, "/expect.hex"}, case_expect);

    // read the time limits between records, which only some cases have
    foreach (case_limits[i])
      case_limits[i] = '0;
    limit_count = 0;
    if (file_exists({folder, "/timing.hex"})) begin
      $readmemh({folder, "/timing.hex"}, case_limits);
      limit_count = -1;
      for (int i = 0; i < MAX_LIMITS; i++)
        if (case_limits[i] == '1) begin
          limit_count = i;
          break;
        end
      if (limit_count < 0) begin
        bench_log::error($sformatf("case %s: timing.hex has no end marker", name));
        finish_run();
      end
    end

    // find the end markers
    beat_count = -1;
    for (int i = 0; i < MAX_ITEMS; i++)
      if (case_beats[i][71]) begin
        beat_count = i;
        break;
      end
    config_count = -1;
    for (int i = 0; i < MAX_CONFIG; i++)
      if (case_config[i] == '1) begin
        config_count = i;
        break;
      end
    expect_count = -1;
    for (int i = 0; i < MAX_RECORDS; i++)
      if (case_expect[i] == '1) begin
        expect_count = i;
        break;
      end
    if (beat_count <= 0 || config_count <= 0 || expect_count < 0) begin
      bench_log::error($sformatf("case %s: end marker missing (beats %0d, config %0d, expect %0d)",
                      name, beat_count, config_count, expect_count));
      finish_run();
    end
    if (case_config[config_count-1][39:32] != ADDR_CONTROL || !case_config[config_count-1][0]) begin
      bench_log::error($sformatf("case %s: config.hex does not end with a commit", name));
      finish_run();
    end
    commit_writes.delete();
    for (int i = 0; i < config_count; i++)
      if (case_config[i][39:32] == ADDR_CONTROL && case_config[i][0])
        commit_writes.push_back(i);

    // count lines by tlast
    case_lines = 0;
    case_good_lines = 0;
    case_wrong_lines = 0;
    case_first_idle = -1;
    case_last_idle = -1;
    case_commits = 0;
    case_marks = 0;
    beats_in_line = 0;
    for (int i = 0; i < beat_count; i++) begin
      if (case_beats[i][69]) begin
        case_commits++;
      end else if (case_beats[i][70] && case_beats[i][68]) begin
        case_marks++;
      end else if (case_beats[i][70]) begin
        if (case_first_idle < 0)
          case_first_idle = i;
        case_last_idle = i;
      end else begin
        beats_in_line++;
        tlast_seen = case_beats[i][64];
        if (tlast_seen) begin
          case_lines++;
          if (beats_in_line == 256)
            case_good_lines++;
          else
            case_wrong_lines++;
          beats_in_line = 0;
        end
      end
    end
    if (beats_in_line != 0) begin
      bench_log::error($sformatf("case %s: the last line has no tlast", name));
      finish_run();
    end
    deadline_slots.delete();
    deadlines_met = 0;
    deadline_armed = 0;
    if (case_commits != commit_writes.size() - 1) begin
      bench_log::error($sformatf("case %s: %0d commit items in beats.hex for %0d later commits in config.hex",
                                 name, case_commits, commit_writes.size() - 1));
      finish_run();
    end
    $display("bench: case %s loaded: %0d items, %0d lines (%0d good), %0d config writes, %0d records, %0d time limits",
             name, beat_count, case_lines, case_good_lines, config_count, expect_count, limit_count);
  endtask

  // Check the cycles between two records of a strip against the limit that the
  // generator set from the strip processor's cost. Only a sink that is always
  // ready and an input without gaps keep the arrival times comparable.
  task automatic check_limits();
    int     first;
    int     second;
    longint most;
    longint taken;
    if (limit_count == 0)
      return;
    if (sink_mode != READY_ALWAYS || source_gaps) begin
      bench_log::error($sformatf("case %s: its time limits need a sink that is always ready and no input gaps",
                                 case_name));
      return;
    end
    for (int i = 0; i < limit_count; i++) begin
      first = int'(case_limits[i][63:48]);
      second = int'(case_limits[i][47:32]);
      most = longint'(case_limits[i][31:0]);
      if (!records.arrival.exists(first) || !records.arrival.exists(second)) begin
        bench_log::error($sformatf("time limit %0d: record %0d or %0d of expect.hex never matched", i, first,
                                   second));
        continue;
      end
      taken = records.arrival[second] - records.arrival[first];
      $display("bench: records %0d to %0d of %s took %0d cycles, limit %0d", first, second, case_name, taken,
               most);
      if (taken > most)
        bench_log::error($sformatf("records %0d to %0d of %s took %0d cycles, more than the limit of %0d", first,
                                   second, case_name, taken, most));
    end
  endtask

  // smallest CRACK_MIN_LENGTH over the commits of config.hex
  function automatic int smallest_crack_min_length();
    logic [31:0] ridge;
    int smallest;
    ridge = 32'h0006_0314;
    smallest = 255;
    for (int i = 0; i < config_count; i++) begin
      if (case_config[i][39:32] == ADDR_RIDGE)
        ridge = case_config[i][31:0];
      if (case_config[i][39:32] == ADDR_CONTROL && case_config[i][0] && int'(ridge[23:16]) < smallest)
        smallest = int'(ridge[23:16]);
    end
    return smallest;
  endfunction

  task automatic expect_case();
    records.crack_min_length = smallest_crack_min_length();
    for (int i = 0; i < expect_count; i++)
      records.expect_record(case_expect[i]);
  endtask

  // Pixel source

  logic [71:0] source_queue [$];
  logic [31:0] commit_items [$];
  event        commit_go;
  bit          commit_busy = 0;
  logic [71:0] source_item = '0;
  bit          source_valid = 0;
  int          source_idle = 0;
  int          source_gap = 0;
  bit          source_gaps = 0;
  int          source_gap_percent = 0;
  bit          source_ready = 0;
  bit          source_flush = 0;
  longint      beats_accepted = 0;
  longint      lines_accepted = 0;
  bit          line_open = 0;
  longint      first_line_cycle = -1;
  longint      last_line_cycle = -1;
  longint      last_beat_cycle = 0;
  longint      case_line_starts [$];
  longint      stalled_cycles = 0;
  int          source_index = 0;

  // back-pressure watch
  bit          input_reloading = 1;
  longint      input_hold_end = -1;
  longint      line_start_cycle = 0;
  int          line_beats_taken = 0;
  int          line_stalls = 0;
  int          stall_run = 0;
  int          most_line_stalls = 0;
  int          longest_stall_run = 0;

  // deadline marks of cut strips, each the start of the slot that needs the strip's buffer
  bit          deadline_armed = 0;
  longint      deadline_slots [$];
  int          deadlines_met = 0;

  task automatic queue_case();
    source_index = 0;
    case_line_starts.delete();
    for (int i = 0; i < beat_count; i++)
      source_queue.push_back(case_beats[i]);
  endtask

  // queue a line of constant pixels
  task automatic queue_line(int beats, bit tuser, logic [7:0] pixel);
    logic [71:0] item;
    for (int i = 0; i < beats; i++) begin
      item = '0;
      item[63:0] = {8{pixel}};
      item[64] = (i == beats - 1);
      item[65] = tuser && (i == 0);
      source_queue.push_back(item);
    end
  endtask

  task automatic queue_idle(int cycles);
    logic [71:0] item;
    item = '0;
    item[70] = 1'b1;
    item[31:0] = cycles;
    source_queue.push_back(item);
  endtask

  function automatic bit source_done();
    return source_queue.size() == 0 && !source_valid && source_idle == 0 && source_gap == 0
           && commit_items.size() == 0 && !commit_busy;
  endfunction

  task automatic source_drive();
    logic [71:0] item;

    // retire the beat taken at this edge
    if (source_valid && source_ready) begin
      source_valid = 0;
      beats_accepted++;
      last_beat_cycle = cycle;
      if (!line_open) begin
        line_open = 1;
        if (first_line_cycle < 0)
          first_line_cycle = cycle - 1;
        last_line_cycle = cycle - 1;
        line_start_cycle = cycle - 1;
        case_line_starts.push_back(cycle - 1);
        line_beats_taken = 0;
        if (deadline_armed) begin
          deadline_armed = 0;
          deadline_slots.push_back(cycle - 1);
          $display("bench: the slot that needs the buffer of a cut strip starts at cycle %0d", cycle - 1);
        end
      end
      line_beats_taken++;
      if (source_item[64]) begin
        end_line_stalls();
        line_open = 0;
        lines_accepted++;
        if (lines_accepted % 64 == 0)
          $display("bench: %0d lines accepted at cycle %0d", lines_accepted, cycle);
      end
      if (source_gaps && source_queue.size() > 0 && !source_queue[0][70]
          && $urandom_range(99) < source_gap_percent)
        source_gap = $urandom_range(6, 1);
    end

    // drop everything on a core reset
    if (source_flush) begin
      source_queue.delete();
      commit_items.delete();
      source_valid = 0;
      source_idle = 0;
      source_gap = 0;
      line_open = 0;
      deadline_armed = 0;
      line_stalls = 0;
      stall_run = 0;
      source_flush = 0;
    end

    // take the next item
    while (!source_valid && source_idle == 0 && source_gap == 0 && source_queue.size() > 0) begin
      item = source_queue.pop_front();
      source_index++;
      if (item[69]) begin
        commit_items.push_back(item[31:0]);
        -> commit_go;
      end else if (item[70]) begin
        source_idle = item[31:0];
        if (item[68])
          deadline_armed = 1;
      end else begin
        source_item = item;
        source_valid = 1;
      end
    end
    if (!source_valid) begin
      if (source_idle > 0)
        source_idle--;
      else if (source_gap > 0)
        source_gap--;
    end

    pix_tvalid = source_valid;
    pix_tdata = source_item[63:0];
    pix_tlast = source_item[64];
    pix_tuser = source_item[65];
  endtask

  // Record sink and checker

  int          sink_mode = READY_ALWAYS;
  int          sink_ready_percent = 100;
  bit          sink_cut_request = 0;
  bit          sink_cut_armed = 0;
  int          packet_beats = 0;
  logic [63:0] packet_previous = '0;
  bit          packet_cut = 0;
  bit          sink_last_valid = 0;
  bit          sink_last_ready = 0;
  logic [64:0] sink_last_beat = '0;
  int          packets_cut = 0;
  int          packets_joined = 0;
  longint      last_record_cycle = 0;

  function automatic bit sink_ready_next();
    case (sink_mode)
      READY_ALWAYS: return 1;
      READY_RANDOM: return $urandom_range(99) < sink_ready_percent;
      default:      return 0;
    endcase
  endfunction

  // Reset watch

  bit      reset_acted = 0;
  int      core_release_edges = 99;

  // The host keeps the beat of a record that rst_n cuts, and the next record's
  // beats join it in one packet.
  always @(negedge rst_n) begin
    if (packet_beats > 0 && !packet_cut) begin
      packets_cut++;
      packet_cut = 1;
      $display("bench: rst_n cut a record after its first beat %h", packet_previous);
    end
    sink_last_valid = 0;
  end

  always @(posedge rst_n)
    core_release_edges = 0;

  always @(posedge clk)
    if (core_release_edges < 99)
      core_release_edges++;

  function automatic bit core_in_reset();
    return !rst_n || core_release_edges <= 2;
  endfunction

  // Input back-pressure

  // Besides the width conversion, at most one cycle a beat at four lanes and three
  // at two, pix_tready stays low only after a line of the wrong length until its
  // slot is over, and from rst_n until the reloaded settings are in place. The slot
  // of a line starts when its first word reaches the line store, three cycles after
  // its first beat is taken. At two lanes the words of the short line are paced, so
  // its slot takes two more cycles for each of its beats.
  localparam int HOLD_SLACK  = 3;

  int beat_cycles = 2;
  int line_time = 512;
  int stall_run_most = 1;
  int line_stalls_most = 256;

  task automatic set_lanes();
    if (lanes != 4 && lanes != 2) begin
      bench_log::error($sformatf("+lanes=%0d, the design takes 4 or 2", lanes));
      finish_run();
    end
    beat_cycles = 8 / lanes;
    line_time = 256 * beat_cycles;
    stall_run_most = beat_cycles - 1;
    line_stalls_most = 256 * (beat_cycles - 1);
  endtask

  task automatic watch_input();
    if (core_in_reset())
      input_reloading = 1;
    else if (pix_tready === 1'b1)
      input_reloading = 0;
    if (source_valid && pix_tready !== 1'b1 && !input_reloading && cycle > input_hold_end) begin
      line_stalls++;
      stall_run++;
      if (stall_run > longest_stall_run)
        longest_stall_run = stall_run;
      if (stall_run == stall_run_most + 1)
        bench_log::error($sformatf("pix_tready low for %0d cycles in a row with a beat offered, line %0d",
                                   stall_run, lines_accepted));
    end else begin
      stall_run = 0;
    end
  endtask

  // judge the stalls of a line at its last beat
  task automatic end_line_stalls();
    if (line_beats_taken != 256) begin
      input_hold_end = line_start_cycle + 512 + (beat_cycles - 2) * line_beats_taken + HOLD_SLACK;
    end else if (line_stalls > line_stalls_most) begin
      bench_log::error($sformatf("line %0d stalled %0d cycles, more than the %0d of a line in %0d cycles",
                                 lines_accepted, line_stalls, line_stalls_most, line_time));
    end
    if (line_beats_taken == 256 && line_stalls > most_line_stalls)
      most_line_stalls = line_stalls;
    line_stalls = 0;
  endtask

  // Strip deadlines

  localparam int ROW_LATENCY = 256;

  // A strip that the model cuts must send its saturated record once the slot that
  // needs its buffer has started, and before that slot, the row latency and a full
  // record queue at the sink's rate are over.
  task automatic check_deadlines();
    longint limit;
    if (case_marks == 0 || deadlines_met >= case_marks)
      return;
    if (records.cuts > deadlines_met) begin
      if (deadline_slots.size() <= deadlines_met)
        bench_log::error("strip cut before the slot that needs its buffer started");
      else
        $display("bench: saturated record %0d cycles into the slot that needs the strip's buffer",
                 cycle - deadline_slots[deadlines_met]);
      deadlines_met++;
      return;
    end
    if (deadline_slots.size() <= deadlines_met || sink_mode == READY_HOLD)
      return;
    limit = deadline_slots[deadlines_met] + line_time + ROW_LATENCY + 128 * 100 / sink_ready_percent;
    if (cycle > limit) begin
      bench_log::error($sformatf("no saturated record by cycle %0d, the slot that needs the strip's buffer started at %0d",
                                 limit, deadline_slots[deadlines_met]));
      deadlines_met++;
    end
  endtask

  // every mark of the case met by a cut
  task automatic check_deadline_marks();
    if (case_marks == 0)
      return;
    if (deadlines_met != case_marks || records.cuts != case_marks)
      bench_log::error($sformatf("%0d deadline marks in the case, %0d met, %0d strips cut", case_marks,
                                 deadlines_met, records.cuts));
  endtask

  // Core clock cycle: drive, then sample

  always begin
    @(posedge clk);
    #(clk_drive);
    cycle++;
    bench_log::cycle = cycle;
    source_drive();
    rec_tready = sink_ready_next() && !sink_cut_armed;
    #(clk_sample - clk_drive);
    sample_core();
  end

  task automatic sample_core();
    bit beat_moves;
    logic [127:0] record;

    // the source learns at the edge whether its beat went
    source_ready = pix_tready && rst_n;
    if (source_valid && !pix_tready && rst_n)
      stalled_cycles++;
    else
      stalled_cycles = 0;
    if (stalled_cycles > 2000) begin
      bench_log::error("pix_tready low for 2000 cycles with a beat offered");
      stalled_cycles = 0;
    end
    if (!reset_acted)
      return;
    watch_input();

    // outputs during a core reset
    if (core_in_reset()) begin
      if (pix_tready !== 1'b0)
        bench_log::error("pix_tready not low during rst_n");
      if (rec_tvalid !== 1'b0)
        bench_log::error("rec_tvalid not low during rst_n");
      sink_last_valid = 0;
      return;
    end

    // a waiting beat must stay put
    if (sink_last_valid && !sink_last_ready) begin
      if (rec_tvalid !== 1'b1)
        bench_log::error("rec_tvalid fell before its beat moved");
      else if ({rec_tlast, rec_tdata} !== sink_last_beat)
        bench_log::error($sformatf("rec_tdata changed from %h to %h before the beat moved", sink_last_beat,
                        {rec_tlast, rec_tdata}));
    end
    sink_last_valid = rec_tvalid;
    sink_last_ready = rec_tready;
    sink_last_beat = {rec_tlast, rec_tdata};

    // take a beat, and keep the last two beats of a packet
    beat_moves = rec_tvalid && rec_tready;
    if (beat_moves) begin
      if (!rec_tlast) begin
        if (packet_beats > 0 && !(packet_beats == 1 && packet_cut))
          bench_log::error($sformatf("packet of more than two beats: %h then %h", packet_previous, rec_tdata));
        packet_beats++;
        packet_previous = rec_tdata;
        if (sink_cut_request)
          sink_cut_armed = 1;
      end else begin
        if (packet_beats == 0) begin
          bench_log::error($sformatf("packet of one beat: %h", rec_tdata));
        end else if (packet_beats == 1 && packet_cut) begin
          bench_log::error($sformatf("record completed after rst_n cut it: %h then %h", packet_previous, rec_tdata));
        end else begin
          record = {rec_tdata, packet_previous};
          if (packet_beats == 2) begin
            packets_joined++;
            $display("bench: packet of three beats after the cut, last two kept: %s", record_text(record));
          end
          last_record_cycle = cycle;
          records.check(record);
        end
        packet_beats = 0;
        packet_cut = 0;
      end
    end
    check_deadlines();
  endtask

  // Register port

  bit reg_busy = 0;

  always begin
    @(posedge reg_clk);
    #(reg_sample);
    if (reset_acted) begin
      if (!reg_rst_n && reg_ack !== 1'b0)
        bench_log::error("reg_ack during reg_rst_n");
      if (reg_rst_n && !reg_busy && reg_ack !== 1'b0)
        bench_log::error("reg_ack with no request");
    end
  end

  event        agent_go;
  event        agent_done;
  bit          agent_write;
  logic [7:0]  agent_address;
  logic [31:0] agent_data;
  logic [31:0] agent_read;

  // One access: the request is held until reg_ack, then dropped for a cycle.
  always begin
    int request_cycle;
    @(agent_go);
    reg_busy = 1;
    @(posedge reg_clk);
    #(reg_drive);
    reg_req = 1'b1;
    reg_we = agent_write;
    reg_addr = agent_address;
    reg_wdata = agent_data;
    request_cycle = 1;
    forever begin
      #(reg_sample - reg_drive);
      if (reg_ack === 1'b1)
        break;
      @(posedge reg_clk);
      #(reg_drive);
      request_cycle++;
      if (request_cycle > 200) begin
        bench_log::error($sformatf("no reg_ack for %s of address %02h", agent_write ? "write" : "read",
                                   agent_address));
        finish_run();
      end
    end
    agent_read = reg_rdata;
    if (request_cycle < 3)
      bench_log::error($sformatf("reg_ack in cycle %0d of a request to %02h", request_cycle, agent_address));
    @(posedge reg_clk);
    #(reg_drive);
    reg_req = 1'b0;
    reg_we = 1'b0;
    #(reg_sample - reg_drive);
    if (reg_ack !== 1'b0)
      bench_log::error($sformatf("reg_ack longer than one cycle at address %02h", agent_address));
    reg_busy = 0;
    -> agent_done;
  end

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    agent_write = write;
    agent_address = address;
    agent_data = data;
    -> agent_go;
    @(agent_done);
    read_data = agent_read;
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value)
      bench_log::error($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data, value));
  endtask

  // Settings, commit and snapshot

  // settings: address, field mask, reset value
  localparam int SETTINGS = 11;
  logic [7:0]  setting_address [SETTINGS] = '{8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17,
                                               8'h18, 8'h19, 8'h1A};
  logic [31:0] setting_mask [SETTINGS] = '{32'h000F_FFFF, 32'h000F_FFFF, 32'h07FF_07FF, 32'h0000_00FF,
                                           32'h0FFF_0007, 32'h03FF_03FF, 32'h3FFF_3FFF, 32'h7FFF_F3FF,
                                           32'h00FF_071F, 32'h0000_00FF, 32'h0000_0FFF};
  logic [31:0] setting_reset [SETTINGS] = '{32'd1024, 32'd65535, 32'h07FD_0002, 32'd32, 32'h0018_0003,
                                            32'h00C8_0008, 32'h0FA0_0028, 32'h05A2_8008, 32'h0006_0314,
                                            32'd4, 32'd512};

  logic [7:0]  tag = '0;
  logic [31:0] status = '0;
  logic [31:0] counters [6];

  task automatic read_status();
    reg_read(ADDR_STATUS, status);
  endtask

  // wait for a status bit to clear
  task automatic wait_status_clear(int bit_index, string what);
    for (int i = 0; i < 400; i++) begin
      read_status();
      if (!status[bit_index])
        return;
    end
    bench_log::error($sformatf("%s still pending after 400 status reads", what));
    finish_run();
  endtask

  task automatic commit(logic [7:0] new_tag, bit expect_refused = 0);
    tag = new_tag;
    reg_write(ADDR_CONTROL, {16'h0, new_tag, 8'h01});
    wait_status_clear(COMMIT_PENDING, "commit");
    if (status[REFUSED] !== expect_refused)
      bench_log::error($sformatf("STATUS.REFUSED is %0d after a commit", status[REFUSED]));
  endtask

  task automatic snapshot();
    reg_write(ADDR_CONTROL, {16'h0, tag, 8'h02});
    wait_status_clear(SNAPSHOT_PENDING, "snapshot");
    for (int i = 0; i < 6; i++)
      reg_read(ADDR_LINES + i, counters[i]);
    read_status();
  endtask

  function automatic logic [31:0] config_value(logic [7:0] address);
    logic [31:0] value;
    value = '0;
    for (int i = 0; i < SETTINGS; i++)
      if (setting_address[i] == address)
        value = setting_reset[i];
    for (int i = 0; i < config_count - 1; i++)
      if (case_config[i][39:32] == address)
        value = case_config[i][31:0];
    return value;
  endfunction

  // write the settings of one group of config.hex, up to its commit
  task automatic write_case_config(int group);
    int first;
    first = group == 0 ? 0 : commit_writes[group-1] + 1;
    for (int i = first; i < commit_writes[group]; i++)
      reg_write(case_config[i][39:32], case_config[i][31:0]);
  endtask

  task automatic apply_case_config();
    write_case_config(0);
    commit(case_config[commit_writes[0]][15:8]);
    commits_made = 0;
    $display("bench: %0d settings of case %s committed with tag %0d", commit_writes[0], case_name, tag);
  endtask

  // Commits in the traffic: each takes the next group of config.hex while the
  // source runs on. A commit marked to wait must still be pending afterwards,
  // because the core is busy there.
  int commits_made = 0;
  longint commit_cycle = 0;

  always begin
    logic [31:0] flags;
    int write;
    if (commit_items.size() == 0)
      @(commit_go);
    commit_busy = 1;
    flags = commit_items.pop_front();
    commits_made++;
    write = commit_writes[commits_made];
    $display("bench: commit %0d of case %s at cycle %0d", commits_made, case_name, cycle);
    write_case_config(commits_made);
    tag = case_config[write][15:8];
    reg_write(ADDR_CONTROL, case_config[write][31:0]);
    commit_cycle = cycle;
    if (flags[0]) begin
      repeat (20)
        @(posedge reg_clk);
      read_status();
      if (!status[COMMIT_PENDING])
        bench_log::error($sformatf("commit %0d of case %s taken at once, although the core is busy", commits_made,
                                   case_name));
      else
        $display("bench: commit %0d pending at cycle %0d, as the core is busy", commits_made, cycle);
    end
    commit_busy = 0;
  end

  // after rst_n the register side serves the core's reload first
  task automatic wait_reload();
    repeat (12)
      @(posedge reg_clk);
    wait_status_clear(COMMIT_PENDING, "reload");
  endtask

  // Resets

  task automatic reset_both();
    @(posedge clk);
    #(clk_reset);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reset_acted = 1;
    #(RESET_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("bench: both resets released at %0.1f ns", $realtime);
  endtask

  task automatic pulse_core_reset();
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset();
    reg_rst_n = 1'b0;
    #(RESET_NS);
    reg_rst_n = 1'b1;
  endtask

  // Case runs

  // wait for the source to empty and every expected record to arrive
  task automatic drain(int quiet_cycles = 2000);
    longint start;
    start = cycle;
    while (!source_done())
      @(posedge clk);
    $display("bench: source done at cycle %0d, %0d beats", cycle, beats_accepted);
    while (!records.complete()) begin
      @(posedge clk);
      if (cycle - last_beat_cycle > 60_000 && cycle - last_record_cycle > 60_000) begin
        bench_log::error($sformatf("records missing: %0d of %0d accounted", records.accounted(), records.total()));
        records.final_check();
        finish_run();
      end
    end
    repeat (quiet_cycles)
      @(posedge clk);
  endtask

  // compare the counters with what the case sent and received
  task automatic check_counters(int good_lines, int wrong_lines, int scan_ends, int written);
    for (int i = 0; i < 100; i++) begin
      snapshot();
      if (!status[STRIP_BUSY])
        break;
      repeat (500)
        @(posedge clk);
    end
    if (counters[LINES] != good_lines)
      bench_log::error($sformatf("LINES %0d, expected %0d", counters[LINES], good_lines));
    if (counters[LINE_ERRORS] != wrong_lines)
      bench_log::error($sformatf("LINE_ERRORS %0d, expected %0d", counters[LINE_ERRORS], wrong_lines));
    if (counters[SCANS] != scan_ends + status[SCAN_ACTIVE])
      bench_log::error($sformatf("SCANS %0d, expected %0d scan ends plus SCAN_ACTIVE %0d", counters[SCANS], scan_ends,
                      status[SCAN_ACTIVE]));
    if (counters[RECORDS] != written)
      bench_log::error($sformatf("RECORDS %0d, expected %0d", counters[RECORDS], written));
    if (counters[LOST] != records.lost_total)
      bench_log::error($sformatf("LOST %0d, lost records count %0d", counters[LOST], records.lost_total));
    if (counters[SATURATED] != records.cuts)
      bench_log::error($sformatf("SATURATED %0d, saturated records %0d", counters[SATURATED], records.cuts));
    if (status[15:8] != tag)
      bench_log::error($sformatf("STATUS.ACTIVE_TAG %0d, committed %0d", status[15:8], tag));
    if (status[STRIP_BUSY])
      bench_log::error("STATUS.STRIP_BUSY set after the last records");
    $display("bench: counters lines %0d scans %0d records %0d lost %0d errors %0d saturated %0d",
             counters[LINES], counters[SCANS], counters[RECORDS], counters[LOST], counters[LINE_ERRORS],
             counters[SATURATED]);
  endtask

  function automatic int expected_scan_ends();
    int count;
    count = 0;
    for (int i = 0; i < expect_count; i++)
      if (case_expect[i][63:60] == 4'd7)
        count++;
    return count;
  endfunction

  // fail where a case lacks what its run is meant to check
  task automatic require_content(bit present, string what);
    if (!present)
      bench_log::error($sformatf("case %s has no %s, so the run cannot check it", case_name, what));
  endtask

  // the strips case covers the fields of chip parts and of the scan end record
  task automatic check_strips_content();
    if (case_name != "strips")
      return;
    require_content(records.chip_parts_first > 0 && records.chip_parts_last > 0, "chip parts at open lines");
    require_content(records.chips_weak_only > 0, "part without a strong pixel");
    require_content(records.scans_tracked > 0 && records.scans_untracked > 0,
                    "scan end records both with and without a tracked line");
  endtask

  // the chip case covers parts joined across a step of the window base
  task automatic check_chip_content();
    if (case_name != "split_chips")
      return;
    require_content(records.chip_parts_first > 0 && records.chip_parts_last > 0, "chip parts at open lines");
    require_content(records.chip_ranges_wrapped > 0, "chip range field past a multiple of 256");
  endtask

  // the crack cases cover the parts of walks cut by a strip boundary
  task automatic check_crack_content();
    if (case_name == "many_parts")
      require_content(records.crack_parts_received > 0 && records.cuts > 0, "crack parts sent before a cut");
    if (case_name != "split_crack" && case_name != "cross_cracks")
      return;
    require_content(records.crack_parts_first > 0 && records.crack_parts_last > 0, "crack parts at open lines");
    require_content(records.crack_parts_short > 0, "crack part below CRACK_MIN_LENGTH");
    if (case_name != "cross_cracks")
      return;
    require_content(records.crack_parts_both > 0, "crack part at both open lines");
    require_content(records.crack_reach_first > 0 && records.crack_range_last > 0,
                    "crack parts with a first-line reach and a last-line range");
  endtask

  task automatic run_case(string name);
    load_case(name);
    records.clear();
    expect_case();
    apply_case_config();
    queue_case();
    drain();
    records.final_check();
    check_deadline_marks();
    check_limits();
    check_strips_content();
    check_chip_content();
    check_crack_content();
    check_counters(case_good_lines, case_wrong_lines, expected_scan_ends(), records.received);
  endtask

  // Tests

  task automatic test_workload();
    real line_cycles;
    run_case("workload");
    require_content(records.cracks_by_lane[3] > 0, "crack tip at a radial index of 3 mod 4");
    if (case_lines < 2) begin
      bench_log::error("workload has fewer than two lines");
      return;
    end
    line_cycles = real'(last_line_cycle - first_line_cycle) / real'(case_lines - 1);
    $display("bench: %0d lines from cycle %0d to %0d", case_lines, first_line_cycle, last_line_cycle);
    $display("FIGURE line_cycles %0.2f", line_cycles);

    // check that back-to-back lines take a line time each
    if (last_line_cycle - first_line_cycle != line_time * (case_lines - 1))
      bench_log::error($sformatf("back-to-back lines took %0.2f cycles each, expected %0d", line_cycles,
                                 line_time));
  endtask

  task automatic test_idle();
    realtime idle_start;
    realtime idle_item_end;
    load_case("idle");
    if (case_last_idle < 0) begin
      bench_log::error("case idle has no idle item");
      return;
    end
    records.clear();
    expect_case();
    apply_case_config();
    queue_case();

    // wait for the long idle item to start
    while (source_index <= case_last_idle)
      @(posedge clk);
    idle_item_end = $realtime + (case_beats[case_last_idle][31:0] + 1) * clk_period;
    while (!records.complete())
      @(posedge clk);

    // poll until the core reports no work
    do begin
      snapshot();
    end while (status[SCAN_ACTIVE] || status[STRIP_BUSY]);
    idle_start = $realtime + 100 * clk_period;
    if (idle_item_end - idle_start < 10_000.0)
      bench_log::error($sformatf("idle window of %0.0f ns is shorter than 10 us", idle_item_end - idle_start));
    $display("FIGURE idle_start_ns %0.0f", idle_start);
    $display("FIGURE idle_end_ns %0.0f", idle_item_end);

    // Open and close the window on falling edges, clear of the gated clocks' rising ones.
    fork
      begin
        #(idle_start - $realtime);
        @(negedge clk);
        idle_window::open = 1;
        #(idle_item_end - $realtime);
        @(negedge clk);
        idle_window::open = 0;
      end
    join_none
    drain();
    records.final_check();
    check_counters(case_good_lines, case_wrong_lines, expected_scan_ends(), records.received);
  endtask

  // split a comma-separated list of case names
  function automatic void split_names(string text, ref string names [$]);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  task automatic test_stress();
    string names [$];
    source_gaps = 1;
    source_gap_percent = 20;
    sink_mode = READY_RANDOM;
    sink_ready_percent = $urandom_range(70, 30);
    $display("bench: random gaps after %0d%% of beats, rec_tready high %0d%% of cycles", source_gap_percent,
             sink_ready_percent);
    split_names(stress_case, names);
    for (int i = 0; i < names.size(); i++) begin
      if (i > 0) begin
        reset_both();
        wait_reload();
      end
      run_case(names[i]);
    end
  endtask

  task automatic test_queue();
    load_case("queue");
    records.clear();
    expect_case();
    records.allow_drops = 1;
    apply_case_config();
    sink_mode = READY_HOLD;
    queue_case();

    // hold rec_tready low until records are lost
    do begin
      repeat (2000)
        @(posedge clk);
      snapshot();
      if (source_done() && !status[STRIP_BUSY] && counters[LOST] == 0) begin
        bench_log::error($sformatf("the queue never filled: %0d records written, none lost", counters[RECORDS]));
        finish_run();
      end
    end while (counters[LOST] == 0);
    $display("bench: queue full, %0d records written and %0d lost at cycle %0d; rec_tready released",
             counters[RECORDS], counters[LOST], cycle);
    sink_mode = READY_ALWAYS;
    drain();
    records.final_check();
    if (records.lost_records == 0)
      bench_log::error("no lost record arrived");
    else if (records.kept_before_lost > 66)
      bench_log::error($sformatf("lost record arrived after %0d kept records", records.kept_before_lost));
    check_counters(case_good_lines, case_wrong_lines, expected_scan_ends(), records.received);

    reset_both();
    wait_reload();
    queue_full_at_cut();

    reset_both();
    wait_reload();
    lost_between_scans();
  endtask

  // The queue fills while the processor works on a strip that is later cut. The
  // sink holds rec_tready low from the start of the case until the scan after the
  // idle gap has begun, and then takes every beat, so that the records after the
  // lost record and the saturated record still leave before the marked slot's limit.
  task automatic queue_full_at_cut();
    load_case(held_case);
    records.clear();
    expect_case();
    records.allow_drops = 1;
    require_content(records.allow_cuts && case_marks > 0 && case_first_idle >= 0,
                    "cut strip with a deadline mark after an idle gap");
    apply_case_config();
    sink_mode = READY_HOLD;
    queue_case();

    // hold the sink until the first beat after the idle gap
    while (source_index < case_first_idle + 2)
      @(posedge clk);
    snapshot();
    $display("bench: next scan started, %0d records written and %0d lost at cycle %0d; rec_tready released",
             counters[RECORDS], counters[LOST], cycle);
    if (counters[LOST] == 0)
      bench_log::error($sformatf("the queue never filled while the strip was worked on: %0d records written",
                                 counters[RECORDS]));
    if (counters[SATURATED] != 0 || !status[STRIP_BUSY])
      bench_log::error($sformatf("the strip was no longer worked on at the release (SATURATED %0d, STATUS %08h)",
                                 counters[SATURATED], status));
    sink_mode = READY_ALWAYS;
    drain();
    records.final_check();
    check_deadline_marks();
    check_crack_content();

    // drops among the cut strip's records, then more of them, then its saturated record
    $display("bench: %0d strip records dropped, %0d received between the lost record and the cut",
             records.strip_skipped, records.strip_lost_to_cut);
    if (records.lost_records == 0)
      bench_log::error("no lost record arrived");
    else if (records.kept_before_lost > 66)
      bench_log::error($sformatf("lost record arrived after %0d kept records", records.kept_before_lost));
    if (records.strip_skipped == 0)
      bench_log::error("no record of the strip processor was dropped");
    if (records.cuts != 1)
      bench_log::error($sformatf("%0d saturated records after the queue filled, 1 expected", records.cuts));
    else if (records.strip_lost_to_cut <= 0)
      bench_log::error("no record of the cut strip arrived between the lost record and the saturated record");
    check_counters(case_good_lines, case_wrong_lines, expected_scan_ends(), records.received);
  endtask

  // A commit that arrives while the strip processor still works on the closing
  // strip of an ended scan must wait, because the core is not idle.
  task automatic test_rescan();
    logic [7:0] old_tag;
    load_case("rescan");
    if (case_first_idle < 0) begin
      bench_log::error("case rescan has no idle item");
      return;
    end
    records.clear();
    expect_case();
    apply_case_config();
    old_tag = tag;
    queue_case();

    // wait out the closing rows in flush slots
    while (source_index <= case_first_idle)
      @(posedge clk);
    repeat (2500)
      @(posedge clk);
    snapshot();
    if (status[SCAN_ACTIVE] || !status[STRIP_BUSY]) begin
      bench_log::error($sformatf("no strip in work after the scan ended (STATUS %08h), so the commit cannot be placed",
                                 status));
      return;
    end

    // commit, then look again while the strip is still in work
    $display("bench: commit while the strip processor works, at cycle %0d", cycle);
    tag = old_tag + 8'd1;
    reg_write(ADDR_CONTROL, {16'h0, tag, 8'h01});
    snapshot();
    if (!status[STRIP_BUSY])
      bench_log::error("the strip processor finished before the snapshot, so the commit cannot be judged");
    else if (status[15:8] != old_tag || !status[COMMIT_PENDING])
      bench_log::error($sformatf("commit taken while the strip processor works: ACTIVE_TAG %0d, expected %0d, STATUS %08h",
                                 status[15:8], old_tag, status));

    // let the next scan take it at the latest
    drain();
    records.final_check();
    wait_status_clear(COMMIT_PENDING, "commit after the strip");
    check_counters(case_good_lines, case_wrong_lines, expected_scan_ends(), records.received);

    reset_both();
    wait_reload();
    commit_after_idle_close();
  endtask

  task automatic test_saturate();
    load_case("saturate");
    records.clear();
    expect_case();
    if (!records.allow_cuts)
      bench_log::error("case saturate lists no saturated record");
    apply_case_config();
    queue_case();
    drain();
    records.final_check();
    if (records.cuts == 0)
      bench_log::error("no saturated record in the saturate case");
    check_limits();
    require_content(limit_count > 0, "time limit between records");
    check_counters(case_good_lines, case_wrong_lines, expected_scan_ends(), records.received);

    reset_both();
    wait_reload();
    run_case("last_index");
    require_content(records.chips_to_line_end > 0, "chip after a search that reaches radial index 2047");
  endtask

  // A short line taken right behind the last good line of a scan, which ends a
  // notch run there. Every line of the case from line 2 up to the short one must
  // start a line time after the one before it, so that no beat slot was missed.
  // Line 1 can start a few cycles early at two lanes, because the input registers
  // take the first beats of line 0 ahead of the pacing.
  task automatic check_short_behind();
    int line;
    int beats;
    int short_line;
    line = 0;
    beats = 0;
    short_line = -1;
    for (int i = 0; i < beat_count && short_line < 0; i++)
      if (!case_beats[i][69] && !case_beats[i][70]) begin
        beats++;
        if (case_beats[i][64]) begin
          if (beats < 256)
            short_line = line;
          line++;
          beats = 0;
        end
      end
    require_content(short_line > 0, "short line after a good line");
    require_content(records.notches_before_wrong_line > 0,
                    "notch record of a run ended by the last good line before a short line");
    if (short_line <= 0)
      return;
    if (case_line_starts.size() <= short_line) begin
      bench_log::error($sformatf("%0d lines of %s taken, the short line is line %0d", case_line_starts.size(),
                                 case_name, short_line));
      return;
    end
    $display("bench: short line %0d of %s started %0d cycles after the line before it", short_line, case_name,
             case_line_starts[short_line] - case_line_starts[short_line - 1]);
    for (int i = 2; i <= short_line; i++)
      if (case_line_starts[i] - case_line_starts[i - 1] != line_time) begin
        bench_log::error($sformatf("line %0d of %s started %0d cycles after the line before it, not %0d", i,
                                   case_name, case_line_starts[i] - case_line_starts[i - 1], line_time));
        break;
      end
  endtask

  task automatic test_scans();
    string names [$];
    int late;
    if (scans_case != "") begin
      split_names(scans_case, names);
    end else begin
      names.push_back("scans");
      names.push_back("predict");
      names.push_back("short");
      names.push_back("hold");
      names.push_back("shifted_lines");
      names.push_back("eccentric_parts");
      names.push_back("corner_tail");
      names.push_back("corner_tail_above");
      names.push_back("rounding");
      names.push_back("short_behind_1");
      names.push_back("short_behind_2");
      names.push_back("short_behind_3");
      names.push_back("short_behind_pair");
    end
    late = 0;
    for (int i = 0; i < names.size(); i++) begin
      if (i > 0) begin
        reset_both();
        wait_reload();
      end
      run_case(names[i]);
      if (names[i] == "hold")
        require_content(records.chip_parts_first > 0 && records.chip_parts_last > 0, "chip parts of the long chip");
      if (names[i] == "corner_tail" || names[i] == "corner_tail_above")
        require_content(records.chips_overflowed > 0, "chip after a skipped push and a search");
      if (names[i].substr(0, 11) == "short_behind")
        check_short_behind();
      late += records.after_scan_end;
    end

    // the processor must have worked on a last strip after its scan ended
    if (scans_case == "" && late == 0)
      bench_log::error("no strip record left after the end of its scan");
  endtask

  // Commits during traffic. A commit in a scan waits for the next scan, and the
  // closing rows made beside that scan's first lines keep the earlier settings.
  // A commit while a strip of an ended scan waits for the idle close waits too,
  // and the strip is processed on the earlier settings.
  task automatic test_commits();
    string names [$];
    if (commit_case != "") begin
      names.push_back(commit_case);
    end else begin
      names.push_back("closing");
      names.push_back("waiting");
    end
    for (int i = 0; i < names.size(); i++) begin
      if (i > 0) begin
        reset_both();
        wait_reload();
      end
      run_case(names[i]);
      require_content(case_commits > 0, "commit during the traffic");
      if (commits_made != case_commits)
        bench_log::error($sformatf("case %s: %0d of %0d commits made", names[i], commits_made, case_commits));
    end
  endtask

  // The commit after the last scan waits for the strip of the scan's last rows. The
  // idle count ends the scan before the commit, the three closing rows then take
  // three flush slots (1,536 cycles) and the row latency (256), and the processor
  // needs about 1,500 cycles for the strip of eight rows, so the commit is taken
  // about 3,000 cycles after it is made. The limit allows twice that.
  localparam int STRIP_COMMIT_CYCLES = 6000;

  task automatic commit_after_idle_close();
    longint limit;
    load_case("short_first");
    records.clear();
    expect_case();
    require_content(case_commits == 1 && case_wrong_lines > 0, "short line and a commit after the traffic");
    apply_case_config();
    queue_case();

    // poll until the commit is taken
    while (commits_made < case_commits || commit_busy)
      @(posedge clk);
    limit = commit_cycle + STRIP_COMMIT_CYCLES;
    do begin
      read_status();
    end while (status[COMMIT_PENDING] && cycle < limit);
    if (status[COMMIT_PENDING])
      bench_log::error($sformatf("commit still pending %0d cycles after it was made, so the last strip was not processed",
                                 cycle - commit_cycle));
    else
      $display("bench: commit taken %0d cycles after it was made", cycle - commit_cycle);
    drain();
    records.final_check();
    check_counters(case_good_lines, case_wrong_lines, expected_scan_ends(), records.received);
  endtask

  // first item of the case's last line
  function automatic int last_line_item();
    int first;
    first = -1;
    for (int i = beat_count - 1; i >= 0; i--) begin
      if (case_beats[i][69] || case_beats[i][70] || (case_beats[i][64] && first >= 0)) begin
        if (first >= 0)
          break;
      end else begin
        first = i;
      end
    end
    return first;
  endfunction

  // Records dropped with no scan in progress. The lost record must carry the number
  // that the next scan will get, as the line error records do.
  task automatic lost_between_scans();
    int release_item;
    int next_scan;
    load_case("lost_between");
    records.clear();
    expect_case();
    records.allow_drops = 1;
    next_scan = expected_scan_ends();
    for (int i = 0; i < expect_count; i++)
      if (case_expect[i][63:60] == 4'd6 && int'(case_expect[i][59:48]) != next_scan)
        bench_log::error($sformatf("case %s: expected line error of scan %0d, not of the next scan %0d", case_name,
                                   case_expect[i][59:48], next_scan));
    require_content(case_wrong_lines > 64, "more lines of the wrong length than the queue holds");
    apply_case_config();
    sink_mode = READY_HOLD;
    queue_case();

    // take records from the 20th beat of the last line on
    release_item = last_line_item() + 19;
    while (source_index <= release_item)
      @(posedge clk);
    snapshot();
    $display("bench: %0d records written and %0d lost at cycle %0d; rec_tready released", counters[RECORDS],
             counters[LOST], cycle);
    sink_mode = READY_ALWAYS;
    drain();
    records.final_check();
    if (records.lost_records == 0)
      bench_log::error("no lost record arrived");
    foreach (records.lost_scans[i])
      if (records.lost_scans[i] != next_scan)
        bench_log::error($sformatf("lost record of scan %0d with no scan in progress, expected the next scan %0d",
                                   records.lost_scans[i], next_scan));
    check_counters(case_good_lines, case_wrong_lines, expected_scan_ends(), records.received);
  endtask

  // Register test

  // lines without an edge are never tracked
  function automatic logic [127:0] scan_end_record(int scan, int lines, int reason,
                                                   logic [19:0] first_tracked = 20'hFFFFF);
    logic [127:0] record;
    record = '0;
    record[63:60] = 4'd7;
    record[59:48] = scan;
    record[47:28] = lines;
    record[27:26] = reason;
    record[127:108] = first_tracked;
    return record;
  endfunction

  function automatic logic [127:0] line_error_record(int scan, int line, int beats);
    logic [127:0] record;
    record = '0;
    record[63:60] = 4'd6;
    record[59:48] = scan;
    record[47:28] = line;
    record[27:19] = beats > 511 ? 511 : beats;
    record[18] = beats > 256;
    return record;
  endfunction

  function automatic bit is_setting(logic [7:0] address);
    foreach (setting_address[i])
      if (setting_address[i] == address)
        return 1;
    return 0;
  endfunction

  task automatic check_reset_values(string what);
    reg_expect(ADDR_ID, ID_VALUE, what);
    reg_expect(ADDR_CONTROL, 32'h0, what);
    for (int i = 0; i < SETTINGS; i++)
      reg_expect(setting_address[i], setting_reset[i], what);
  endtask

  task automatic wait_source();
    while (!source_done())
      @(posedge clk);
    repeat (4)
      @(posedge clk);
  endtask

  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] pattern [SETTINGS];
    int lines_sent;
    int scans_ended;
    int records_made;

    // reset values
    wait_reload();
    $display("bench: reset values");
    check_reset_values("reset value");
    reg_expect(ADDR_STATUS, 32'h0, "reset value");
    for (int i = 0; i < 6; i++)
      reg_expect(ADDR_LINES + i, 32'h0, "counter before the first snapshot");

    // every address answers, unused ones with 0
    $display("bench: reads of all 256 addresses");
    for (int address = 0; address < 256; address++) begin
      if (address <= 2 || is_setting(address) || (address >= 8'h20 && address <= 8'h25))
        continue;
      reg_expect(address, 32'h0, "unused address");
    end

    // settings hold every field bit, at separate addresses
    $display("bench: settings written and read back");
    for (int i = 0; i < SETTINGS; i++) begin
      pattern[i] = $urandom() & setting_mask[i];
      reg_write(setting_address[i], pattern[i]);
    end
    for (int i = 0; i < SETTINGS; i++)
      reg_expect(setting_address[i], pattern[i], "read-back");
    for (int i = 0; i < SETTINGS; i++)
      reg_write(setting_address[i], ~pattern[i] & setting_mask[i]);
    for (int i = 0; i < SETTINGS; i++)
      reg_expect(setting_address[i], ~pattern[i] & setting_mask[i], "read-back of the inverse");
    for (int i = 0; i < SETTINGS; i++) begin
      reg_write(setting_address[i], 32'hFFFF_FFFF);
      reg_read(setting_address[i], data);
      if ((data & setting_mask[i]) != setting_mask[i])
        bench_log::error($sformatf("register %02h reads %08h after all ones", setting_address[i], data));
      if ((data & ~setting_mask[i]) != 0)
        $display("bench: note: register %02h returns bits outside its fields: %08h", setting_address[i], data);
    end
    reg_write(ADDR_CONTROL, 32'h0000_5A00);
    reg_expect(ADDR_CONTROL, 32'h0000_5A00, "CONTROL.TAG");

    // read-only and unused addresses ignore writes
    $display("bench: writes to read-only and unused addresses");
    for (int i = 0; i < SETTINGS; i++)
      reg_write(setting_address[i], pattern[i]);
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    for (int i = 0; i < 6; i++)
      reg_write(ADDR_LINES + i, 32'hFFFF_FFFF);
    for (int address = 3; address < 256; address++)
      if (!is_setting(address) && !(address >= 8'h20 && address <= 8'h25))
        reg_write(address, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after a write");
    for (int i = 0; i < 6; i++)
      reg_expect(ADDR_LINES + i, 32'h0, "counter after a write");
    for (int i = 0; i < SETTINGS; i++)
      reg_expect(setting_address[i], pattern[i], "setting after writes elsewhere");
    for (int address = 3; address < 256; address++)
      if (!is_setting(address) && !(address >= 8'h20 && address <= 8'h25))
        reg_expect(address, 32'h0, "unused address after a write");

    // defaults for traffic
    for (int i = 0; i < SETTINGS; i++)
      reg_write(setting_address[i], setting_reset[i]);
    commit(8'h11);
    records.clear();

    // a commit during a scan waits for the next scan, a second one is refused
    $display("bench: commit during a scan, and a refused commit");
    lines_sent = 0;
    scans_ended = 0;
    queue_line(256, 1, 8'd120);
    queue_line(256, 0, 8'd120);
    lines_sent += 2;
    wait_source();
    reg_write(ADDR_SCAN_LENGTH, 32'd1);
    reg_write(ADDR_CONTROL, 32'h0000_2201);
    tag = 8'h22;
    reg_write(ADDR_SCAN_LENGTH, 32'd2000);
    repeat (40)
      @(posedge reg_clk);
    read_status();
    if (!status[COMMIT_PENDING])
      bench_log::error("commit during a scan is not pending");
    reg_write(ADDR_CONTROL, 32'h0000_3301);
    read_status();
    if (!status[REFUSED] || !status[COMMIT_PENDING])
      bench_log::error($sformatf("second commit not refused: STATUS %08h", status));
    tag = 8'h22;
    snapshot();
    if (status[15:8] != 8'h11)
      bench_log::error($sformatf("ACTIVE_TAG %0d during the scan, expected the old tag 17", status[15:8]));
    if (counters[LINES] != 2 || counters[SCANS] != 1 || !status[SCAN_ACTIVE])
      bench_log::error($sformatf("snapshot during the scan: lines %0d scans %0d STATUS %08h", counters[LINES],
                      counters[SCANS], status));

    // the next scan takes the commit: SCAN_LENGTH 1 acts as 4
    records.expect_record(scan_end_record(0, 3, 2));
    records.expect_record(scan_end_record(1, 4, 0));
    queue_line(256, 0, 8'd120);
    queue_line(256, 1, 8'd120);
    queue_line(256, 0, 8'd120);
    queue_line(256, 0, 8'd120);
    queue_line(256, 0, 8'd120);
    lines_sent += 5;
    scans_ended += 2;
    wait_source();
    wait_status_clear(COMMIT_PENDING, "commit at the scan start");
    if (!status[REFUSED])
      bench_log::error("STATUS.REFUSED cleared before an accepted commit");
    snapshot();
    if (status[15:8] != 8'h22)
      bench_log::error($sformatf("ACTIVE_TAG %0d after the next scan started, expected 34", status[15:8]));

    // IDLE_CYCLES 1 acts as 16. The strip that holds the ended scans waits for
    // the next one, so the core is busy and the commit waits for its first beat.
    // The request reaches the core before that beat, so that the scan takes it
    // even where the core counts as idle and copies it at once.
    $display("bench: IDLE_CYCLES below 16");
    reg_write(ADDR_SCAN_LENGTH, 32'd1000);
    reg_write(ADDR_IDLE_CYCLES, 32'd1);
    tag = 8'h44;
    reg_write(ADDR_CONTROL, 32'h0000_4401);
    repeat (10)
      @(posedge reg_clk);
    queue_line(256, 0, 8'd90);
    queue_idle(10);
    queue_line(256, 0, 8'd90);
    queue_idle(10);
    queue_line(256, 0, 8'd90);
    queue_idle(60);
    lines_sent += 3;
    scans_ended += 1;
    records.expect_record(scan_end_record(2, 3, 1));
    wait_status_clear(COMMIT_PENDING, "commit at the next scan");
    if (status[REFUSED])
      bench_log::error("STATUS.REFUSED still set after an accepted commit");

    // a short line outside a scan starts none
    queue_line(100, 0, 8'd90);
    queue_line(256, 0, 8'd90);
    queue_idle(60);
    lines_sent += 1;
    scans_ended += 1;
    records.expect_record(line_error_record(3, 0, 100));
    records.expect_record(scan_end_record(3, 1, 1));
    wait_source();
    repeat (2000)
      @(posedge clk);
    drain(500);
    records.final_check();
    check_counters(lines_sent, 1, scans_ended, records.received);
  endtask

  // Reset tests

  logic [7:0] sweep_tag = 8'h80;

  function automatic logic [7:0] next_tag();
    sweep_tag = sweep_tag + 8'd1;
    if (sweep_tag == 8'h00)
      sweep_tag = 8'h81;
    return sweep_tag;
  endfunction

  // measure a commit from its request to STATUS without COMMIT_PENDING
  task automatic measure_commit(output int cycles);
    longint start;
    start = cycle;
    commit(next_tag());
    cycles = int'(cycle - start);
    $display("bench: a commit takes %0d cycles from its request to STATUS", cycles);
  endtask

  // place rst_n at `offset` core cycles after the start of a register write
  task automatic write_with_core_reset(logic [7:0] address, logic [31:0] data, int offset);
    fork
      begin
        if (offset < 0) begin
          repeat (-offset)
            @(posedge clk);
        end
        reg_write(address, data);
      end
      begin
        if (offset > 0) begin
          repeat (offset)
            @(posedge clk);
        end
        #(clk_reset);
        pulse_core_reset();
      end
    join
  endtask

  task automatic write_with_reg_reset(logic [7:0] address, logic [31:0] data, int offset);
    fork
      begin
        reg_busy = 1;
        @(posedge reg_clk);
        #(reg_drive);
        reg_req = 1'b1;
        reg_we = 1'b1;
        reg_addr = address;
        reg_wdata = data;
        forever begin
          #(reg_sample - reg_drive);
          if (reg_ack === 1'b1 || !reg_rst_n)
            break;
          @(posedge reg_clk);
          #(reg_drive);
        end
        @(posedge reg_clk);
        #(reg_drive);
        reg_req = 1'b0;
        reg_we = 1'b0;
        reg_busy = 0;
      end
      begin
        repeat (offset)
          @(posedge clk);
        #(clk_reset);
        pulse_reg_reset();
      end
    join
  endtask

  // rst_n in every cycle of a commit: the commit must end up in the core
  task automatic sweep_commit_core_reset();
    int length;
    logic [7:0] new_tag;
    measure_commit(length);
    $display("bench: rst_n swept over %0d cycles of a commit", length + 60);
    for (int offset = -20; offset < length + 40; offset++) begin
      new_tag = next_tag();
      tag = new_tag;
      write_with_core_reset(ADDR_CONTROL, {16'h0, new_tag, 8'h01}, offset);
      repeat (100)
        @(posedge clk);
      wait_status_clear(COMMIT_PENDING, "commit across rst_n");
      if (status[REFUSED])
        bench_log::error($sformatf("commit refused with rst_n at cycle %0d", offset));
      snapshot();
      if (status[15:8] != new_tag)
        bench_log::error($sformatf("rst_n at cycle %0d of a commit: ACTIVE_TAG %0d, expected %0d", offset,
                        status[15:8], new_tag));
      if (status[CORE_RESET])
        bench_log::error("STATUS.CORE_RESET set after rst_n ended");
    end
  endtask

  // rst_n in every cycle of a snapshot: old or cleared counters, never a mix
  task automatic sweep_snapshot_core_reset();
    int length;
    longint start;
    bit old_values;
    // keep the one-line scans open
    reg_write(ADDR_SCAN_LENGTH, 32'h000F_FFFF);
    reg_write(ADDR_IDLE_CYCLES, 32'h000F_FFFF);
    commit(next_tag());
    #(clk_reset);
    pulse_core_reset();
    wait_reload();
    start = cycle;
    reg_write(ADDR_CONTROL, {16'h0, tag, 8'h02});
    wait_status_clear(SNAPSHOT_PENDING, "snapshot");
    length = int'(cycle - start);
    $display("bench: rst_n swept over %0d cycles of a snapshot", length + 60);
    for (int offset = -20; offset < length + 40; offset++) begin
      queue_line(256, 0, 8'd150);
      wait_source();
      repeat (50)
        @(posedge clk);
      write_with_core_reset(ADDR_CONTROL, {16'h0, tag, 8'h02}, offset);
      wait_status_clear(SNAPSHOT_PENDING, "snapshot across rst_n");
      for (int i = 0; i < 6; i++)
        reg_read(ADDR_LINES + i, counters[i]);
      old_values = counters[LINES] == 1;
      if (old_values && !(counters[SCANS] == 1 && status[SCAN_ACTIVE]))
        bench_log::error($sformatf("rst_n at cycle %0d of a snapshot: lines 1 but scans %0d, STATUS %08h", offset,
                        counters[SCANS], status));
      if (!old_values && !(counters[LINES] == 0 && counters[SCANS] == 0 && !status[SCAN_ACTIVE]))
        bench_log::error($sformatf("rst_n at cycle %0d of a snapshot: lines %0d scans %0d STATUS %08h", offset,
                        counters[LINES], counters[SCANS], status));
      for (int i = RECORDS; i <= SATURATED; i++)
        if (counters[i] != 0)
          bench_log::error($sformatf("rst_n at cycle %0d of a snapshot: counter %0d is %0d", offset, i, counters[i]));
      // A snapshot taken before the reload lands shows the reset tag.
      if (status[15:8] != tag && !(status[15:8] == 8'h00 && !old_values))
        bench_log::error($sformatf("rst_n at cycle %0d of a snapshot: ACTIVE_TAG %0d, expected %0d", offset,
                                   status[15:8], tag));
      wait_status_clear(COMMIT_PENDING, "reload");
      snapshot();
      if (status[15:8] != tag)
        bench_log::error($sformatf("ACTIVE_TAG %0d after the reload, expected the committed %0d", status[15:8],
                                   tag));
      if (counters[LINES] != 0 || counters[SCANS] != 0)
        bench_log::error($sformatf("counters not cleared by rst_n: lines %0d scans %0d", counters[LINES], counters[SCANS]));
    end
  endtask

  // The first line after rst_n must be taken on the reloaded settings, so
  // pix_tready stays low while the first beat of a line waits.
  task automatic reload_before_traffic(string name);
    int differ;
    int wait_cycles;
    longint beats_before;
    load_case(name);
    differ = 0;
    for (int i = 0; i < SETTINGS; i++)
      if ((config_value(setting_address[i]) & setting_mask[i]) != setting_reset[i])
        differ++;
    if (differ == 0) begin
      bench_log::error($sformatf("case %s keeps the reset settings, so the reload cannot be seen", name));
      return;
    end
    records.clear();
    expect_case();
    apply_case_config();
    $display("bench: %0d settings differ from their reset values; rst_n alone with the first beat offered", differ);

    // offer the first beat during rst_n
    @(posedge clk);
    #(clk_reset);
    beats_before = beats_accepted;
    fork
      pulse_core_reset();
      begin
        repeat (4)
          @(posedge clk);
        queue_case();
      end
    join

    // count the cycles until pix_tready after the release
    wait_cycles = 0;
    forever begin
      @(posedge clk);
      #(clk_sample);
      if (pix_tvalid !== 1'b1)
        bench_log::error("the first beat is not offered after rst_n");
      if (pix_tready === 1'b1)
        break;
      wait_cycles++;
      if (wait_cycles > 1000) begin
        bench_log::error("pix_tready low for 1000 cycles after rst_n");
        break;
      end
    end
    $display("bench: pix_tready rose %0d cycles after rst_n ended", wait_cycles);
    if (beats_accepted != beats_before)
      bench_log::error("a beat was taken before pix_tready rose");

    // the reload crosses to the register side and back, two reg_clk and two clk edges at least
    if (wait_cycles < MIN_RELOAD_CYCLES)
      bench_log::error($sformatf("pix_tready rose %0d cycles after rst_n, before the reloaded settings can be in place",
                                 wait_cycles));
    drain();
    records.final_check();
    check_strips_content();
    check_counters(case_good_lines, case_wrong_lines, expected_scan_ends(), records.received);
  endtask

  // rst_n in the middle of the longest walk of a case, then the case again. The
  // walk starts a few words of raster scan after the record before it leaves, and
  // takes four cycles a step, so rst_n falls half its steps later.
  task automatic reset_in_walk(string name);
    int walk;
    int steps;
    longint walk_seen;
    load_case(name);
    records.clear();
    expect_case();
    walk = -1;
    steps = 0;
    for (int i = 1; i < records.count(STRIP); i++)
      if (records.item(STRIP, i)[63:60] == 4'd2 && int'(records.item(STRIP, i)[96:84]) > steps) begin
        walk = i;
        steps = int'(records.item(STRIP, i)[96:84]);
      end
    if (walk < 0 || steps < 100) begin
      bench_log::error($sformatf("case %s has no walk of 100 steps after another record", name));
      return;
    end
    $display("bench: rst_n in a walk of %0d steps, the record before it %s", steps,
             record_text(records.item(STRIP, walk - 1)));

    // traffic from scan 0 until the record before the walk
    @(posedge clk);
    #(clk_reset);
    pulse_core_reset();
    wait_reload();
    records.prefix_only = 1;
    apply_case_config();
    queue_case();
    while (records.pointer[STRIP] < walk && cycle < cycle_limit)
      @(posedge clk);
    walk_seen = cycle;
    repeat (2 * steps)
      @(posedge clk);
    if (records.pointer[STRIP] != walk)
      bench_log::error($sformatf("the walk of %0d steps ended within %0d cycles of the record before it",
                                 steps, cycle - walk_seen));
    #(clk_reset);
    $display("bench: rst_n asserted at cycle %0d, %0d cycles after the record before the walk", cycle,
             cycle - walk_seen);
    records.final_check();
    source_flush = 1;
    pulse_core_reset();
    wait_reload();

    // the next scan on the same traffic
    records.clear();
    expect_case();
    queue_case();
    drain();
    records.final_check();
    check_counters(case_good_lines, case_wrong_lines, expected_scan_ends(), records.received);
  endtask

  task automatic test_core_reset();
    longint reset_at;
    logic [31:0] data;
    logic [31:0] held [6];
    longint lines_before;

    // traffic, then rst_n with a record between its beats
    load_case(reset_case);
    records.clear();
    expect_case();
    records.prefix_only = 1;
    apply_case_config();
    lines_before = lines_accepted;
    queue_case();
    while (lines_accepted - lines_before < case_lines / 3)
      @(posedge clk);
    snapshot();
    held = counters;
    sink_cut_request = 1;
    reset_at = cycle;
    while (!sink_cut_armed && cycle < reset_at + 40_000)
      @(posedge clk);
    if (!sink_cut_armed)
      bench_log::error("no record left during the traffic, so rst_n could not cut one");
    repeat (2)
      @(posedge clk);
    #(clk_reset);
    $display("bench: rst_n asserted at cycle %0d, %0d lines in, %0d records received", cycle, lines_accepted,
             records.received);
    records.final_check();
    source_flush = 1;
    fork
      pulse_core_reset();
      begin
        repeat (3)
          @(posedge reg_clk);
        reg_read(ADDR_STATUS, data);
        if (!rst_n && !data[CORE_RESET])
          bench_log::error($sformatf("STATUS %08h during rst_n without CORE_RESET", data));
        for (int i = 0; i < 6; i++) begin
          reg_read(ADDR_LINES + i, data);
          if (data != held[i])
            bench_log::error($sformatf("counter %0d reads %0d during rst_n, last snapshot %0d", i, data, held[i]));
        end
      end
    join
    sink_cut_request = 0;
    sink_cut_armed = 0;
    if (packets_cut != 1)
      bench_log::error($sformatf("%0d records cut by rst_n, expected 1", packets_cut));

    // a short line and a register read in the first cycle after the reset
    records.clear();
    records.prefix_only = 0;
    records.expect_record(line_error_record(0, 0, 10));
    expect_case();
    queue_line(10, 0, 8'd200);
    queue_case();
    reg_expect(ADDR_SCAN_LENGTH, config_value(ADDR_SCAN_LENGTH), "first access after rst_n");
    wait_status_clear(CORE_RESET, "core reset");
    drain();
    records.final_check();
    if (packets_joined != 1)
      bench_log::error($sformatf("%0d packets joined the cut beat, expected 1", packets_joined));
    check_counters(case_good_lines, case_wrong_lines + 1, expected_scan_ends(), records.received);

    // rst_n in the middle of a walk
    reset_in_walk(walk_case);

    // settings reloaded before the first line
    reload_before_traffic(reload_case);

    // rst_n in each cycle of a commit and of a snapshot
    sweep_commit_core_reset();
    sweep_snapshot_core_reset();
  endtask

  // reg_rst_n alone
  task automatic test_reg_reset();
    logic [31:0] data;
    logic [31:0] traffic_counters [6];
    logic [7:0] old_tag;
    logic [7:0] new_tag;
    int length;
    longint start;

    // reg_rst_n in mid-traffic leaves the traffic alone
    load_case(reset_case);
    records.clear();
    expect_case();
    apply_case_config();
    old_tag = tag;
    queue_case();
    while (lines_accepted < case_lines / 3)
      @(posedge clk);
    @(posedge reg_clk);
    #(0.05 * reg_period);
    $display("bench: reg_rst_n asserted at cycle %0d", cycle);
    pulse_reg_reset();
    reg_read(ADDR_SCAN_LENGTH, data);
    if (data != setting_reset[0])
      bench_log::error($sformatf("SCAN_LENGTH %08h in the first access after reg_rst_n, reset value %08h", data,
                      setting_reset[0]));
    check_reset_values("after reg_rst_n");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after reg_rst_n");
    for (int i = 0; i < 6; i++)
      reg_expect(ADDR_LINES + i, 32'h0, "counter after reg_rst_n");
    drain();
    records.final_check();
    tag = old_tag;
    check_counters(case_good_lines, case_wrong_lines, expected_scan_ends(), records.received);
    traffic_counters = counters;

    // reg_rst_n in each cycle of a commit
    measure_commit(length);
    $display("bench: reg_rst_n swept over %0d cycles of a commit", length + 20);
    for (int offset = 0; offset < length + 20; offset++) begin
      old_tag = tag;
      new_tag = next_tag();
      write_with_reg_reset(ADDR_CONTROL, {16'h0, new_tag, 8'h01}, offset);

      // snapshot in the first cycle after the reset
      tag = 8'h00;
      snapshot();
      if (status[15:8] != old_tag && status[15:8] != new_tag)
        bench_log::error($sformatf("reg_rst_n at cycle %0d of a commit: ACTIVE_TAG %0d, expected %0d or %0d", offset,
                        status[15:8], old_tag, new_tag));
      if (status[COMMIT_PENDING] || status[REFUSED])
        bench_log::error($sformatf("reg_rst_n at cycle %0d of a commit: STATUS %08h", offset, status));
      for (int i = 0; i < 6; i++)
        if (counters[i] != traffic_counters[i])
          bench_log::error($sformatf("counter %0d is %0d after reg_rst_n, expected %0d", i, counters[i],
                          traffic_counters[i]));

      // the next commit must go through
      commit(next_tag());
      snapshot();
      if (status[15:8] != tag)
        bench_log::error($sformatf("commit after reg_rst_n: ACTIVE_TAG %0d, expected %0d", status[15:8], tag));
    end

    // reg_rst_n in each cycle of a snapshot
    start = cycle;
    reg_write(ADDR_CONTROL, {16'h0, tag, 8'h02});
    wait_status_clear(SNAPSHOT_PENDING, "snapshot");
    length = int'(cycle - start);
    $display("bench: reg_rst_n swept over %0d cycles of a snapshot", length + 20);
    for (int offset = 0; offset < length + 20; offset++) begin
      write_with_reg_reset(ADDR_CONTROL, {16'h0, tag, 8'h02}, offset);
      reg_read(ADDR_LINES, data);
      if (data != 0)
        bench_log::error($sformatf("reg_rst_n at cycle %0d of a snapshot: LINES %0d in the first access", offset, data));
      repeat (20)
        @(posedge reg_clk);
      read_status();
      if (status != 0)
        bench_log::error($sformatf("reg_rst_n at cycle %0d of a snapshot: STATUS %08h later", offset, status));
      for (int i = 0; i < 6; i++)
        reg_expect(ADDR_LINES + i, 32'h0, "counter after reg_rst_n in a snapshot");
      tag = 8'h00;
      snapshot();
      for (int i = 0; i < 6; i++)
        if (counters[i] != traffic_counters[i])
          bench_log::error($sformatf("snapshot after reg_rst_n: counter %0d is %0d, expected %0d", i, counters[i],
                          traffic_counters[i]));
    end
  endtask

  // rst_n inside a longer reg_rst_n: the reload waits for the register side
  task automatic reload_after_reg_reset();
    int wait_cycles;
    @(posedge reg_clk);
    #(reg_drive);
    reg_rst_n = 1'b0;
    #(RESET_NS / 2.0);
    pulse_core_reset();

    // watch pix_tready while reg_rst_n stays low
    repeat (200) begin
      @(posedge clk);
      #(clk_sample);
      if (pix_tready !== 1'b0)
        bench_log::error("pix_tready high after rst_n while reg_rst_n holds the register side");
    end
    @(posedge reg_clk);
    #(reg_drive);
    reg_rst_n = 1'b1;
    $display("bench: reg_rst_n released 200 cycles after rst_n");

    wait_cycles = 0;
    forever begin
      @(posedge clk);
      #(clk_sample);
      if (pix_tready === 1'b1)
        break;
      wait_cycles++;
      if (wait_cycles > 1000) begin
        bench_log::error("pix_tready low for 1000 cycles after reg_rst_n");
        break;
      end
    end
    $display("bench: pix_tready rose %0d cycles after reg_rst_n ended", wait_cycles);
    if (wait_cycles < MIN_RELOAD_CYCLES)
      bench_log::error($sformatf("pix_tready rose %0d cycles after reg_rst_n, before the reload can be answered",
                                 wait_cycles));
  endtask

  task automatic test_both_reset();
    // run from the random start state, judging nothing
    // The design's own assertions hold only once a reset has acted.
    $assertoff(0, dut);
    repeat (200)
      @(posedge clk);
    reset_both();
    $asserton(0, dut);
    wait_reload();
    check_reset_values("after both resets");
    read_status();
    if (status != 0)
      bench_log::error($sformatf("STATUS %08h after both resets", status));
    reload_after_reg_reset();
    wait_reload();
    check_reset_values("after rst_n inside reg_rst_n");
    run_case("short");
  endtask

  // Main

  initial begin
    for (int i = 0; i < 6; i++)
      counters[i] = '0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("stress_case=%s", stress_case));
    void'($value$plusargs("reset_case=%s", reset_case));
    void'($value$plusargs("reload_case=%s", reload_case));
    void'($value$plusargs("walk_case=%s", walk_case));
    void'($value$plusargs("held_case=%s", held_case));
    void'($value$plusargs("commit_case=%s", commit_case));
    void'($value$plusargs("scans_case=%s", scans_case));
    void'($value$plusargs("lanes=%d", lanes));
    void'($urandom(seed));
    set_lanes();
    $display("bench: test %s, seed %0d, clk %0.2f ns, %0d lanes, cases in %s", test_name, seed, clk_period, lanes,
             case_root);

    // both resets from time 0, as at power-on
    if (test_name != "both_reset") begin
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      repeat (2)
        @(posedge clk);
      reset_acted = 1;
      #(RESET_NS - $realtime);
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
      $display("bench: power-on resets released at %0.1f ns", $realtime);
      wait_reload();
    end

    // watchdog at about twice the length of a passing run
    case (test_name)
      "regs", "both_reset":                    cycle_limit = 150_000;
      "rescan":                                cycle_limit = 170_000;
      "workload", "idle", "commits":           cycle_limit = 300_000;
      "stress", "saturate", "reg_reset":       cycle_limit = 600_000;
      "queue":                                 cycle_limit = 700_000;
      "scans":                                 cycle_limit = 2_900_000;
      default:                                 cycle_limit = 900_000;
    endcase

    case (test_name)
      "workload":   test_workload();
      "idle":       test_idle();
      "stress":     test_stress();
      "queue":      test_queue();
      "saturate":   test_saturate();
      "rescan":     test_rescan();
      "scans":      test_scans();
      "regs":       test_regs();
      "core_reset": test_core_reset();
      "reg_reset":  test_reg_reset();
      "both_reset": test_both_reset();
      "commits":    test_commits();
      default:      bench_log::error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
