// Settings crossing into the core

module cfg_sync
  import edc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cfg_req,
  input  cfg_t cfg_staging,
  output logic cfg_ack,
  output logic reload_req,
  input  logic core_idle,
  input  logic scan_start,
  output logic cfg_loaded,
  output cfg_t cfg
);

  logic req_sync;
  logic copy;
  logic awake;
  logic gclk;
  logic gate_enable;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (req_sync)
  );

  // Copy a new request when idle or at the start of a scan
  assign copy = req_sync & ~cfg_ack & (core_idle | scan_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else if (copy) begin
      cfg_ack <= 1'b1;
    end else if (!req_sync) begin
      cfg_ack <= 1'b0;
    end
  end

  // Ask for a reload once the reset has ended
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awake      <= 1'b0;
      reload_req <= 1'b0;
    end else begin
      awake <= 1'b1;
      if (!awake) begin
        reload_req <= 1'b1;
      end else if (copy) begin
        reload_req <= 1'b0;
      end
    end
  end

  // Hold the input off until the first copy after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_loaded <= 1'b0;
    end else if (copy) begin
      cfg_loaded <= 1'b1;
    end
  end

  // Load the shadow settings only on a copy, through the gate alone.
  // The gate also opens during reset, so that simulation applies the reset without an edge on rst_n.
  assign gate_enable = copy | ~rst_n;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cfg <= CFG_RESET;
    end else begin
      cfg <= cfg_staging;
    end
  end

endmodule
