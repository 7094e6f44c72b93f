// Record output stage

module record_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [6:0]  write_pointer,
  output logic [6:0]  read_pointer,
  output logic        queue_clk,
  output logic        queue_en,
  output logic [7:0]  queue_addr,
  input  logic [31:0] queue_rdata,
  output logic [63:0] rec_tdata,
  output logic        rec_tvalid,
  output logic        rec_tlast,
  input  logic        rec_tready
);

  logic        gclk;
  logic        gate_enable;
  logic [1:0]  read_word;
  logic        available;
  logic [2:0]  beats_held;
  logic        start_beat;
  logic        issue;
  logic        issue_d1;
  logic        issue_d2;
  logic [1:0]  word_d1;
  logic [1:0]  word_d2;
  logic        land;
  logic        waiting;
  logic        incoming;
  logic        take;
  logic [1:0]  in_flight;
  logic [31:0] low_word;
  logic        low_last;
  logic        head_load;
  logic [63:0] spare_data;
  logic        spare_valid;
  logic        spare_last;

  // Start a beat only when it has a place to go.
  // A beat that finds both entries full waits in the read data registers, which hold it
  // because no further read is started, so three beats can be under way.
  assign available  = (read_pointer != write_pointer);
  assign beats_held = {2'd0, rec_tvalid} + {2'd0, spare_valid} + {1'b0, in_flight};
  assign start_beat = ~read_word[0] & available & (beats_held < 3'd3);
  assign issue      = start_beat | read_word[0];
  assign land       = issue_d2 & word_d2[0];
  assign incoming   = land | waiting;

  // Clock only while records move
  assign gate_enable = available | read_word[0] | issue_d1 | issue_d2 | waiting | rec_tvalid | spare_valid | ~rst_n;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Read four words a record
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_word    <= 2'd0;
      read_pointer <= 7'd0;
      issue_d1     <= 1'b0;
      issue_d2     <= 1'b0;
      in_flight    <= 2'd0;
    end else begin
      if (issue) begin
        read_word <= read_word + 2'd1;
      end
      if (issue && read_word == 2'd3) begin
        read_pointer <= read_pointer + 7'd1;
      end
      issue_d1 <= issue;
      issue_d2 <= issue_d1;
      if (start_beat && !take) begin
        in_flight <= in_flight + 2'd1;
      end else if (take && !start_beat) begin
        in_flight <= in_flight - 2'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    word_d1 <= read_word;
    word_d2 <= word_d1;
    if (issue_d2 && !word_d2[0]) begin
      low_word <= queue_rdata;
      low_last <= word_d2[1];
    end
  end

  // Two-entry stage, loaded by rec_tready
  assign head_load = ~rec_tvalid | rec_tready;
  assign take      = incoming & (head_load | ~spare_valid);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rec_tvalid  <= 1'b0;
      rec_tlast   <= 1'b0;
      spare_valid <= 1'b0;
      waiting     <= 1'b0;
    end else begin
      waiting <= incoming & ~take;
      if (head_load) begin
        rec_tvalid  <= spare_valid | incoming;
        rec_tlast   <= spare_valid ? spare_last : incoming & low_last;
        spare_valid <= spare_valid & incoming;
      end else begin
        spare_valid <= spare_valid | incoming;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (head_load) begin
      if (spare_valid) begin
        rec_tdata <= spare_data;
      end else begin
        rec_tdata <= {queue_rdata, low_word};
      end
    end
    if (take) begin
      spare_data <= {queue_rdata, low_word};
      spare_last <= low_last;
    end
  end

  // Queue port 1
  clock_gate u_queue_gate (
    .clk     (clk),
    .enable  (issue | issue_d1),
    .scan_en (scan_en),
    .gclk    (queue_clk)
  );

  assign queue_en   = issue;
  assign queue_addr = {read_pointer[5:0], read_word};

endmodule
