// Record builder

module record_builder
  import edc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        seq_rec_valid,
  output logic        seq_rec_ready,
  input  record_t     seq_rec_data,
  input  logic        notch_rec_valid,
  output logic        notch_rec_ready,
  input  record_t     notch_rec_data,
  input  logic        strip_rec_valid,
  output logic        strip_rec_ready,
  input  record_t     strip_rec_data,
  input  logic [11:0] scan_number,
  input  logic [6:0]  read_pointer,
  output logic [6:0]  write_pointer,
  output logic        queue_clk,
  output logic        queue_en,
  output logic [7:0]  queue_addr,
  output logic [31:0] queue_wdata,
  output logic        rec_written,
  output logic        rec_dropped,
  output logic        builder_idle
);

  logic        gclk;
  logic        gate_enable;
  logic        busy;
  logic [1:0]  word;
  logic [6:0]  reserve_pointer;
  logic [15:0] lost_count;
  logic        lost_pending;
  record_t     record;
  logic        free;
  logic        full;
  logic        take_lost;
  logic        take_source;
  logic        store;
  record_t     source_data;
  record_t     lost_record;

  // Queue state
  assign full         = (reserve_pointer[6] != read_pointer[6]) && (reserve_pointer[5:0] == read_pointer[5:0]);
  assign free         = ~busy | (word == 2'd3);
  assign lost_pending = (lost_count != 16'd0);

  // Pick the next record, lost records first
  assign take_lost   = free & lost_pending & ~full;
  assign take_source = free & ~take_lost & (seq_rec_valid | notch_rec_valid | strip_rec_valid);
  assign store       = take_lost | (take_source & ~full);

  assign seq_rec_ready   = take_source & seq_rec_valid;
  assign notch_rec_ready = take_source & ~seq_rec_valid & notch_rec_valid;
  assign strip_rec_ready = take_source & ~seq_rec_valid & ~notch_rec_valid;

  always_comb begin
    if (seq_rec_valid) begin
      source_data = seq_rec_data;
    end else if (notch_rec_valid) begin
      source_data = notch_rec_data;
    end else begin
      source_data = strip_rec_data;
    end
  end

  always_comb begin
    lost_record         = '0;
    lost_record[63:60]  = REC_LOST;
    lost_record[59:48]  = scan_number;
    lost_record[27:12]  = lost_count;
  end

  // Clock only while records move
  assign gate_enable = busy | lost_pending | seq_rec_valid | notch_rec_valid | strip_rec_valid | rec_written | rec_dropped | ~rst_n;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Write four words a record
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      busy            <= 1'b0;
      word            <= 2'd0;
      reserve_pointer <= 7'd0;
      write_pointer   <= 7'd0;
    end else begin
      if (store) begin
        busy            <= 1'b1;
        reserve_pointer <= reserve_pointer + 7'd1;
      end else if (word == 2'd3) begin
        busy <= 1'b0;
      end
      if (busy) begin
        word <= word + 2'd1;
      end
      if (busy && word == 2'd3) begin
        write_pointer <= write_pointer + 7'd1;
      end
    end
  end

  // Shift the record out a word at a time
  always_ff @(posedge gclk) begin
    if (take_lost) begin
      record <= lost_record;
    end else if (store) begin
      record <= source_data;
    end else if (busy) begin
      record <= {32'd0, record[127:32]};
    end
  end

  // Count drops, saturating
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      lost_count  <= 16'd0;
      rec_written <= 1'b0;
      rec_dropped <= 1'b0;
    end else begin
      if (take_lost) begin
        lost_count <= 16'd0;
      end else if (take_source && full && lost_count != 16'hFFFF) begin
        lost_count <= lost_count + 16'd1;
      end
      rec_written <= store;
      rec_dropped <= take_source & full;
    end
  end

  // Queue port 0
  clock_gate u_queue_gate (
    .clk     (clk),
    .enable  (busy),
    .scan_en (scan_en),
    .gclk    (queue_clk)
  );

  assign queue_en    = busy;
  assign queue_addr  = {write_pointer[5:0], word};
  assign queue_wdata = record[31:0];

  assign builder_idle = ~busy & ~lost_pending & ~seq_rec_valid & ~notch_rec_valid & ~strip_rec_valid;

endmodule
