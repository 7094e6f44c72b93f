// Strip memories A and B

module strip_store (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         cls_we,
  input  logic         cls_strip,
  input  logic [1:0]   cls_bank,
  input  logic [8:0]   cls_addr,
  input  logic [31:0]  cls_data,
  input  logic         proc_active,
  input  logic         proc_strip,
  input  logic [3:0]   proc_en0,
  input  logic [3:0]   proc_we0,
  input  logic [15:0]  proc_wmask0,
  input  logic [35:0]  proc_addr0,
  input  logic [127:0] proc_wdata0,
  output logic [255:0] store_rdata0,
  input  logic [3:0]   proc_en1,
  input  logic [35:0]  proc_addr1,
  output logic [255:0] store_rdata1
);

  logic         clk_a0;
  logic         clk_b0;
  logic         clk_read;
  logic [1:0]   cls_owner;
  logic [1:0]   proc_owner;
  logic [7:0]   en0;
  logic [7:0]   we0;
  logic [31:0]  wmask0;
  logic [71:0]  addr0;
  logic [255:0] wdata0;
  logic [7:0]   en1;

  // Strip selects of both users
  assign cls_owner[0]  = cls_we & ~cls_strip;
  assign cls_owner[1]  = cls_we & cls_strip;
  assign proc_owner[0] = ~proc_strip;
  assign proc_owner[1] = proc_strip;

  // Port 0 clocks run when either user asks
  clock_gate u_gate_a0 (
    .clk     (clk),
    .enable  (cls_owner[0] | (proc_active & proc_owner[0])),
    .scan_en (scan_en),
    .gclk    (clk_a0)
  );

  clock_gate u_gate_b0 (
    .clk     (clk),
    .enable  (cls_owner[1] | (proc_active & proc_owner[1])),
    .scan_en (scan_en),
    .gclk    (clk_b0)
  );

  clock_gate u_gate_read (
    .clk     (clk),
    .enable  (proc_active),
    .scan_en (scan_en),
    .gclk    (clk_read)
  );

  // Select port 0 and port 1 of every bank, classifier first
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 4; b++) begin
        if (cls_owner[s] && cls_bank == 2'(b)) begin
          en0[4*s+b]            = 1'b1;
          we0[4*s+b]            = 1'b1;
          wmask0[16*s+4*b +: 4] = 4'hF;
          addr0[36*s+9*b +: 9]  = cls_addr;
          wdata0[128*s+32*b +: 32] = cls_data;
        end else begin
          en0[4*s+b]            = proc_owner[s] & proc_en0[b];
          we0[4*s+b]            = proc_we0[b];
          wmask0[16*s+4*b +: 4] = proc_wmask0[4*b +: 4];
          addr0[36*s+9*b +: 9]  = proc_addr0[9*b +: 9];
          wdata0[128*s+32*b +: 32] = proc_wdata0[32*b +: 32];
        end
        en1[4*s+b] = proc_owner[s] & proc_en1[b];
      end
    end
  end

  // Strip A banks
  sram_512x32 u_a0 (
    .clk0    (clk_a0),
    .clk1    (clk_read),
    .scan_en (scan_en),
    .en0     (en0[0]),
    .we0     (we0[0]),
    .wmask0  (wmask0[3:0]),
    .addr0   (addr0[8:0]),
    .wdata0  (wdata0[31:0]),
    .rdata0  (store_rdata0[31:0]),
    .en1     (en1[0]),
    .addr1   (proc_addr1[8:0]),
    .rdata1  (store_rdata1[31:0])
  );

  sram_512x32 u_a1 (
    .clk0    (clk_a0),
    .clk1    (clk_read),
    .scan_en (scan_en),
    .en0     (en0[1]),
    .we0     (we0[1]),
    .wmask0  (wmask0[7:4]),
    .addr0   (addr0[17:9]),
    .wdata0  (wdata0[63:32]),
    .rdata0  (store_rdata0[63:32]),
    .en1     (en1[1]),
    .addr1   (proc_addr1[17:9]),
    .rdata1  (store_rdata1[63:32])
  );

  sram_512x32 u_a2 (
    .clk0    (clk_a0),
    .clk1    (clk_read),
    .scan_en (scan_en),
    .en0     (en0[2]),
    .we0     (we0[2]),
    .wmask0  (wmask0[11:8]),
    .addr0   (addr0[26:18]),
    .wdata0  (wdata0[95:64]),
    .rdata0  (store_rdata0[95:64]),
    .en1     (en1[2]),
    .addr1   (proc_addr1[26:18]),
    .rdata1  (store_rdata1[95:64])
  );

  sram_512x32 u_a3 (
    .clk0    (clk_a0),
    .clk1    (clk_read),
    .scan_en (scan_en),
    .en0     (en0[3]),
    .we0     (we0[3]),
    .wmask0  (wmask0[15:12]),
    .addr0   (addr0[35:27]),
    .wdata0  (wdata0[127:96]),
    .rdata0  (store_rdata0[127:96]),
    .en1     (en1[3]),
    .addr1   (proc_addr1[35:27]),
    .rdata1  (store_rdata1[127:96])
  );

  // Strip B banks
  sram_512x32 u_b0 (
    .clk0    (clk_b0),
    .clk1    (clk_read),
    .scan_en (scan_en),
    .en0     (en0[4]),
    .we0     (we0[4]),
    .wmask0  (wmask0[19:16]),
    .addr0   (addr0[44:36]),
    .wdata0  (wdata0[159:128]),
    .rdata0  (store_rdata0[159:128]),
    .en1     (en1[4]),
    .addr1   (proc_addr1[8:0]),
    .rdata1  (store_rdata1[159:128])
  );

  sram_512x32 u_b1 (
    .clk0    (clk_b0),
    .clk1    (clk_read),
    .scan_en (scan_en),
    .en0     (en0[5]),
    .we0     (we0[5]),
    .wmask0  (wmask0[23:20]),
    .addr0   (addr0[53:45]),
    .wdata0  (wdata0[191:160]),
    .rdata0  (store_rdata0[191:160]),
    .en1     (en1[5]),
    .addr1   (proc_addr1[17:9]),
    .rdata1  (store_rdata1[191:160])
  );

  sram_512x32 u_b2 (
    .clk0    (clk_b0),
    .clk1    (clk_read),
    .scan_en (scan_en),
    .en0     (en0[6]),
    .we0     (we0[6]),
    .wmask0  (wmask0[27:24]),
    .addr0   (addr0[62:54]),
    .wdata0  (wdata0[223:192]),
    .rdata0  (store_rdata0[223:192]),
    .en1     (en1[6]),
    .addr1   (proc_addr1[26:18]),
    .rdata1  (store_rdata1[223:192])
  );

  sram_512x32 u_b3 (
    .clk0    (clk_b0),
    .clk1    (clk_read),
    .scan_en (scan_en),
    .en0     (en0[7]),
    .we0     (we0[7]),
    .wmask0  (wmask0[31:28]),
    .addr0   (addr0[71:63]),
    .wdata0  (wdata0[255:224]),
    .rdata0  (store_rdata0[255:224]),
    .en1     (en1[7]),
    .addr1   (proc_addr1[35:27]),
    .rdata1  (store_rdata1[255:224])
  );

endmodule
