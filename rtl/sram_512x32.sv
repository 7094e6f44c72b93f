// SRAM wrapper, 512 x 32

module sram_512x32 (
  input  logic        clk0,
  input  logic        clk1,
  input  logic        scan_en,
  input  logic        en0,
  input  logic        we0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,
  input  logic        en1,
  input  logic [8:0]  addr1,
  output logic [31:0] rdata1
);

  logic        select0;
  logic        select1;
  logic        read0;
  logic        read1;
  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;

  // Hold both chip selects inactive during scan shift
  assign select0 = en0 & ~scan_en;
  assign select1 = en1 & ~scan_en;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk0),
    .csb0   (~select0),
    .web0   (~we0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (macro_dout0),
    .clk1   (clk1),
    .csb1   (~select1),
    .addr1  (addr1),
    .dout1  (macro_dout1)
  );

  // Mark reads in flight
  always_ff @(posedge clk0) begin
    read0 <= select0 & ~we0;
  end

  always_ff @(posedge clk1) begin
    read1 <= select1;
  end

  // Capture read data one cycle after the macro sampled the address.
  // The macro output changes at every clock edge, so only completed reads are kept.
  always_ff @(posedge clk0) begin
    if (read0) begin
      rdata0 <= macro_dout0;
    end
  end

  always_ff @(posedge clk1) begin
    if (read1) begin
      rdata1 <= macro_dout1;
    end
  end

endmodule
