// Status counters and snapshot crossing

module stat_sync (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         good_line,
  input  logic         scan_started,
  input  logic         rec_written,
  input  logic         rec_dropped,
  input  logic         line_error,
  input  logic         saturated,
  input  logic [7:0]   active_tag,
  input  logic         scan_active,
  input  logic         strip_busy,
  input  logic         snap_req,
  output logic         snap_ack,
  output logic [191:0] snap_counts,
  output logic [9:0]   snap_status,
  output logic         core_in_reset
);

  logic        req_sync;
  logic        copy;
  logic        gate_enable;
  logic        gclk;
  logic [5:0]  events;
  logic [15:0] count_low [6];
  logic [15:0] count_high [6];
  logic [5:0]  carry;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_req),
    .q     (req_sync)
  );

  // Flag the reset for the register side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  // Answer a snapshot request.
  // The copy waits out the one cycle in which a counter carries into its upper half.
  assign copy = req_sync & ~snap_ack & ~(|carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_ack <= 1'b0;
    end else if (copy) begin
      snap_ack <= 1'b1;
    end else if (!req_sync) begin
      snap_ack <= 1'b0;
    end
  end

  // Clock the counters only on an event
  assign events      = {saturated, line_error, rec_dropped, rec_written, scan_started, good_line};
  assign gate_enable = (|events) | (|carry) | copy | ~rst_n;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Count events in two halves, with a registered carry between them
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 6; i++) begin
        count_low[i]  <= 16'd0;
        count_high[i] <= 16'd0;
        carry[i]      <= 1'b0;
      end
    end else begin
      for (int i = 0; i < 6; i++) begin
        carry[i] <= events[i] & (count_low[i] == 16'hFFFF);
        if (events[i]) begin
          count_low[i] <= count_low[i] + 16'd1;
        end
        if (carry[i]) begin
          count_high[i] <= count_high[i] + 16'd1;
        end
      end
    end
  end

  // Hold the words for the register side.
  // The held words have no reset, so that a core reset never changes them while the register side
  // may still be taking them.
  always_ff @(posedge gclk) begin
    if (copy) begin
      for (int i = 0; i < 6; i++) begin
        snap_counts[32*i +: 32] <= {count_high[i], count_low[i]};
      end
      snap_status <= {strip_busy, scan_active, active_tag};
    end
  end

endmodule
