// Window former

module window_former
  import edc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [6*32-1:0]  buffer_data,
  input  logic             row_word_valid,
  input  logic [8:0]       row_word,
  input  logic [31:0]      row_own_data,
  input  logic             row_commit,
  input  logic [20:0]      row_select,
  input  line_info_t       row_info,
  output logic             win_valid,
  output logic [8:0]       win_word,
  output logic [7*32-1:0]  win_rows,
  output logic             win_last,
  output logic             win_commit,
  output line_info_t       win_info
);

  logic [7*32-1:0] rows_next;

  // Pick each offset's word from its buffer or from the incoming line
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      case (row_select[3*i +: 3])
        3'd0:    rows_next[32*i +: 32] = buffer_data[31:0];
        3'd1:    rows_next[32*i +: 32] = buffer_data[63:32];
        3'd2:    rows_next[32*i +: 32] = buffer_data[95:64];
        3'd3:    rows_next[32*i +: 32] = buffer_data[127:96];
        3'd4:    rows_next[32*i +: 32] = buffer_data[159:128];
        3'd5:    rows_next[32*i +: 32] = buffer_data[191:160];
        default: rows_next[32*i +: 32] = row_own_data;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid  <= 1'b0;
      win_last   <= 1'b0;
      win_commit <= 1'b0;
    end else begin
      win_valid  <= row_word_valid;
      win_last   <= row_word_valid & (row_word == 9'd511);
      win_commit <= row_word_valid & row_commit;
    end
  end

  always_ff @(posedge clk) begin
    if (row_word_valid) begin
      win_word <= row_word;
      win_rows <= rows_next;
      win_info <= row_info;
    end
  end

endmodule
