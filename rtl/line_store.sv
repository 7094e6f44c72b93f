// Line buffers and input sequencing

module line_store
  import edc_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  cfg_t             cfg,
  input  logic             cfg_loaded,
  input  logic [19:0]      first_tracked_line,
  input  logic [11:0]      first_tracked_scan,
  input  logic [63:0]      pix_tdata,
  input  logic             pix_tvalid,
  input  logic             pix_tlast,
  input  logic             pix_tuser,
  output logic             pix_tready,
  output logic             raw_valid,
  output logic [8:0]       raw_word,
  output logic [31:0]      raw_data,
  output logic             line_end,
  output logic             line_good,
  output line_info_t       line_info,
  output logic             win_valid,
  output logic [8:0]       win_word,
  output logic [7*32-1:0]  win_rows,
  output logic             win_last,
  output logic             win_commit,
  output line_info_t       win_info,
  output logic             seq_rec_valid,
  input  logic             seq_rec_ready,
  output record_t          seq_rec_data,
  output logic             scan_active,
  output logic [11:0]      scan_number,
  output logic             rows_pending,
  output logic             scan_start,
  output logic             good_line,
  output logic             scan_started,
  output logic             line_error,
  output logic             idle_close,
  output cfg_t             line_cfg,
  output cfg_t [3:0]       scan_cfg
);

  logic             word_valid;
  logic [31:0]      word_data;
  logic             word_first;
  logic             word_user;
  logic             word_end;
  logic             word_good;
  logic             error_valid;
  logic [8:0]       error_beats;
  logic             error_long;
  logic             pix_busy;
  logic             line_open;
  logic             release_hold;
  logic             read_enable;
  logic             read_clock_enable;
  logic [8:0]       read_address;
  logic [5:0]       write_enable;
  logic [8:0]       write_address;
  logic [31:0]      write_data;
  logic             row_word_valid;
  logic [8:0]       row_word;
  logic [31:0]      row_own_data;
  logic             row_commit;
  logic [20:0]      row_select;
  line_info_t       row_info;
  logic             sequencer_active;
  logic             logic_clock;
  logic             read_clock;
  logic [5:0]       write_clock;
  logic [6*32-1:0]  buffer_data;
  logic [6*32-1:0]  buffer_unused;

  // Reject an unsupported lane count at elaboration
  if (LANES != 4 && LANES != 2) begin : g_bad_lanes
    lanes_must_be_2_or_4 u_bad ();
  end

  // Take beats at the edge, on the free-running clock
  pix_in #(
    .LANES (LANES)
  ) u_pix_in (
    .clk          (clk),
    .rst_n        (rst_n),
    .pix_tdata    (pix_tdata),
    .pix_tvalid   (pix_tvalid),
    .pix_tlast    (pix_tlast),
    .pix_tuser    (pix_tuser),
    .pix_tready   (pix_tready),
    .cfg_loaded   (cfg_loaded),
    .release_hold (release_hold),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_first   (word_first),
    .word_user    (word_user),
    .word_end     (word_end),
    .word_good    (word_good),
    .error_valid  (error_valid),
    .error_beats  (error_beats),
    .error_long   (error_long),
    .busy         (pix_busy),
    .line_open    (line_open)
  );

  // Stop the sequencer clock while no line, row or record is in progress
  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (sequencer_active | win_valid),
    .scan_en (scan_en),
    .gclk    (logic_clock)
  );

  line_seq u_line_seq (
    .clk                (logic_clock),
    .rst_n              (rst_n),
    .cfg                (cfg),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_first         (word_first),
    .word_user          (word_user),
    .word_end           (word_end),
    .word_good          (word_good),
    .error_valid        (error_valid),
    .error_beats        (error_beats),
    .error_long         (error_long),
    .pix_busy           (pix_busy),
    .line_open          (line_open),
    .first_tracked_line (first_tracked_line),
    .first_tracked_scan (first_tracked_scan),
    .release_hold       (release_hold),
    .read_enable        (read_enable),
    .read_clock_enable  (read_clock_enable),
    .read_address       (read_address),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data),
    .row_word_valid     (row_word_valid),
    .row_word           (row_word),
    .row_own_data       (row_own_data),
    .row_commit         (row_commit),
    .row_select         (row_select),
    .row_info           (row_info),
    .raw_valid          (raw_valid),
    .raw_word           (raw_word),
    .raw_data           (raw_data),
    .line_end           (line_end),
    .line_good          (line_good),
    .line_info          (line_info),
    .seq_rec_valid      (seq_rec_valid),
    .seq_rec_ready      (seq_rec_ready),
    .seq_rec_data       (seq_rec_data),
    .scan_active        (scan_active),
    .scan_number        (scan_number),
    .rows_pending       (rows_pending),
    .scan_start         (scan_start),
    .good_line          (good_line),
    .scan_started       (scan_started),
    .line_error         (line_error),
    .idle_close         (idle_close),
    .line_cfg           (line_cfg),
    .scan_cfg           (scan_cfg),
    .active             (sequencer_active)
  );

  // Clock the read ports together and each write port alone
  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_clock_enable),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  clock_gate u_write_gate0 (
    .clk     (clk),
    .enable  (write_enable[0]),
    .scan_en (scan_en),
    .gclk    (write_clock[0])
  );

  clock_gate u_write_gate1 (
    .clk     (clk),
    .enable  (write_enable[1]),
    .scan_en (scan_en),
    .gclk    (write_clock[1])
  );

  clock_gate u_write_gate2 (
    .clk     (clk),
    .enable  (write_enable[2]),
    .scan_en (scan_en),
    .gclk    (write_clock[2])
  );

  clock_gate u_write_gate3 (
    .clk     (clk),
    .enable  (write_enable[3]),
    .scan_en (scan_en),
    .gclk    (write_clock[3])
  );

  clock_gate u_write_gate4 (
    .clk     (clk),
    .enable  (write_enable[4]),
    .scan_en (scan_en),
    .gclk    (write_clock[4])
  );

  clock_gate u_write_gate5 (
    .clk     (clk),
    .enable  (write_enable[5]),
    .scan_en (scan_en),
    .gclk    (write_clock[5])
  );

  sram_512x32 u_buf0 (
    .clk0    (write_clock[0]),
    .clk1    (read_clock),
    .scan_en (scan_en),
    .en0     (write_enable[0]),
    .we0     (1'b1),
    .wmask0  (4'hf),
    .addr0   (write_address),
    .wdata0  (write_data),
    .rdata0  (buffer_unused[0 +: 32]),
    .en1     (read_enable),
    .addr1   (read_address),
    .rdata1  (buffer_data[0 +: 32])
  );

  sram_512x32 u_buf1 (
    .clk0    (write_clock[1]),
    .clk1    (read_clock),
    .scan_en (scan_en),
    .en0     (write_enable[1]),
    .we0     (1'b1),
    .wmask0  (4'hf),
    .addr0   (write_address),
    .wdata0  (write_data),
    .rdata0  (buffer_unused[32 +: 32]),
    .en1     (read_enable),
    .addr1   (read_address),
    .rdata1  (buffer_data[32 +: 32])
  );

  sram_512x32 u_buf2 (
    .clk0    (write_clock[2]),
    .clk1    (read_clock),
    .scan_en (scan_en),
    .en0     (write_enable[2]),
    .we0     (1'b1),
    .wmask0  (4'hf),
    .addr0   (write_address),
    .wdata0  (write_data),
    .rdata0  (buffer_unused[64 +: 32]),
    .en1     (read_enable),
    .addr1   (read_address),
    .rdata1  (buffer_data[64 +: 32])
  );

  sram_512x32 u_buf3 (
    .clk0    (write_clock[3]),
    .clk1    (read_clock),
    .scan_en (scan_en),
    .en0     (write_enable[3]),
    .we0     (1'b1),
    .wmask0  (4'hf),
    .addr0   (write_address),
    .wdata0  (write_data),
    .rdata0  (buffer_unused[96 +: 32]),
    .en1     (read_enable),
    .addr1   (read_address),
    .rdata1  (buffer_data[96 +: 32])
  );

  sram_512x32 u_buf4 (
    .clk0    (write_clock[4]),
    .clk1    (read_clock),
    .scan_en (scan_en),
    .en0     (write_enable[4]),
    .we0     (1'b1),
    .wmask0  (4'hf),
    .addr0   (write_address),
    .wdata0  (write_data),
    .rdata0  (buffer_unused[128 +: 32]),
    .en1     (read_enable),
    .addr1   (read_address),
    .rdata1  (buffer_data[128 +: 32])
  );

  sram_512x32 u_buf5 (
    .clk0    (write_clock[5]),
    .clk1    (read_clock),
    .scan_en (scan_en),
    .en0     (write_enable[5]),
    .we0     (1'b1),
    .wmask0  (4'hf),
    .addr0   (write_address),
    .wdata0  (write_data),
    .rdata0  (buffer_unused[160 +: 32]),
    .en1     (read_enable),
    .addr1   (read_address),
    .rdata1  (buffer_data[160 +: 32])
  );

  // Form the seven window rows
  window_former u_window_former (
    .clk            (logic_clock),
    .rst_n          (rst_n),
    .buffer_data    (buffer_data),
    .row_word_valid (row_word_valid),
    .row_word       (row_word),
    .row_own_data   (row_own_data),
    .row_commit     (row_commit),
    .row_select     (row_select),
    .row_info       (row_info),
    .win_valid      (win_valid),
    .win_word       (win_word),
    .win_rows       (win_rows),
    .win_last       (win_last),
    .win_commit     (win_commit),
    .win_info       (win_info)
  );

  // Check that no buffer address is read and written in one cycle
  for (genvar b = 0; b < 6; b++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !(write_enable[b] && read_enable && (write_address == read_address)));

    // Check that every word is read in the cycle before it is overwritten
    assert property (@(posedge clk) disable iff (!rst_n)
      !write_enable[b] || ($past(read_enable) && ($past(read_address) == write_address)));
  end

endmodule
