// SRAM macro model, 256 x 32

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [0:255];

  logic        read0;
  logic        write0;
  logic [3:0]  mask0;
  logic [7:0]  address0;
  logic [31:0] data0;
  logic        read1;
  logic [7:0]  address1;
  realtime     read1_time;
  realtime     write0_time;
  bit          idle0_seen;
  bit          idle1_seen;

  // Register on the rising edge and access on the falling edge. The output is
  // undefined from every rising edge until a read delivers its word.
  always @(posedge clk0 or negedge clk0) begin
    if (clk0) begin
      idle0_seen <= idle0_seen || csb0;
      read0 <= !csb0 && web0;
      write0 <= !csb0 && !web0;
      mask0 <= wmask0;
      address0 <= addr0;
      data0 <= din0;
      write0_time <= $realtime;
      dout0 <= 'x;
    end else begin
      if (write0) begin
        for (int i = 0; i < 4; i++)
          if (mask0[i])
            memory[address0][8*i +: 8] = data0[8*i +: 8];
      end
      if (read0)
        dout0 <= memory[address0];
    end
  end

  // A read of the word that port 0 writes in the same cycle returns undefined data
  // and stops the run, because the macro does not define the result. Before both
  // ports have been deselected once, the selects come from registers that reset
  // has not reached yet (a gate-level run from all ones), so only the data is lost.
  always @(posedge clk1 or negedge clk1) begin
    if (clk1) begin
      idle1_seen <= idle1_seen || csb1;
      read1 <= !csb1;
      address1 <= addr1;
      read1_time <= $realtime;
      dout1 <= 'x;
    end else if (read1) begin
      if (write0 && address0 == address1 && write0_time == read1_time) begin
        dout1 <= 'x;
        if (idle0_seen && idle1_seen)
          $error("%m: port 1 reads address %0d while port 0 writes it", address1);
      end else begin
        dout1 <= memory[address1];
      end
    end
  end

endmodule
