// Gate-level change of release 1.2

// Each port stands for a net of release 1.1's routed netlist or for a new one, as the table
// in flow/crack_eco.tcl gives. The inputs are register outputs and the old nets on the pins
// that the change takes over; the outputs are the inputs of the new walk registers, the
// length limit and the new inputs of the record and read data registers.

module crack_eco_change (
  input  logic [13:0] length,
  input  logic [4:0]  end_line,
  input  logic [7:0]  end_col,
  input  logic [7:0]  tip_col,
  input  logic        reach_first,
  input  logic        reach_last,
  input  logic [7:0]  first_high,
  input  logic [7:0]  last_low,
  input  logic [7:0]  last_high,
  input  logic        open_first,
  input  logic        open_last,
  input  logic [3:0]  state,
  input  logic        hit,
  input  logic [3:0]  map_stage,
  input  logic        record_valid,
  input  logic        proc_strip,
  input  logic        cls_we,
  input  logic        cls_strip,
  input  logic [8:0]  base_strip_a,
  input  logic [8:0]  base_strip_b,
  input  logic [7:0]  crack_length,
  input  logic [27:0] record_old,
  input  logic        req_q,
  input  logic        req_prev,
  input  logic        we_q,
  input  logic [7:0]  addr_q,
  input  logic [1:0]  rdata_old,
  output logic        reach_first_next,
  output logic        reach_last_next,
  output logic [7:0]  first_high_next,
  output logic [7:0]  last_low_next,
  output logic [7:0]  last_high_next,
  output logic [7:0]  crack_limit_next,
  output logic [27:0] record_new,
  output logic [1:0]  rdata_new
);

  localparam logic [3:0] ST_CRACK_SEND = 4'd9;

  logic        restart;
  logic        end_first;
  logic        end_last;
  logic        take_first_high;
  logic        take_last_low;
  logic        take_last_high;
  logic [7:0]  first_reach;
  logic [6:0]  first_field;
  logic [8:0]  last_base;
  logic [10:0] last_index;
  logic [7:0]  last_span;
  logic [27:0] fields;
  logic        load_crack;
  logic        read_id;

  // Walk registers of the crack follower
  assign restart   = length == 14'd1;
  assign end_first = open_first && (end_line == 5'd0);
  assign end_last  = open_last && (end_line == 5'd31);

  assign take_first_high = restart || (end_first && (!reach_first || end_col > first_high));
  assign take_last_low   = restart || (end_last && (!reach_last || end_col < last_low));
  assign take_last_high  = restart || (end_last && (!reach_last || end_col > last_high));

  assign reach_first_next = restart ? end_first : (reach_first || end_first);
  assign reach_last_next  = restart ? end_last : (reach_last || end_last);
  assign first_high_next  = take_first_high ? end_col : first_high;
  assign last_low_next    = take_last_low ? end_col : last_low;
  assign last_high_next   = take_last_high ? end_col : last_high;

  // Send every walk that reaches an open line
  //
  // With the length limit at 0 the comparison that decides on a crack record always holds.
  assign crack_limit_next = crack_length & ~{8{reach_first || reach_last}};

  // New crack record fields, in the order of record_old: bits 10:2, then 82:64
  assign first_reach = first_high - tip_col;
  assign first_field = first_reach[7] ? 7'h7f : first_reach[6:0];
  assign last_base   = proc_strip ? base_strip_b : base_strip_a;
  assign last_index  = {last_base, 2'b00} + 11'(last_low);
  assign last_span   = last_high - last_low;

  assign fields[0]     = reach_first;
  assign fields[1]     = reach_last;
  assign fields[8:2]   = first_field & {7{reach_first}};
  assign fields[16:9]  = last_span & {8{reach_last}};
  assign fields[27:17] = last_index & {11{reach_last}};

  // Load them with a crack record, whose old bits there are 0
  assign load_crack = (state == ST_CRACK_SEND) && !hit && (map_stage == 4'd0) && !record_valid
                      && !(cls_we && (cls_strip == proc_strip));
  assign record_new = record_old | (fields & {28{load_crack}});

  // Read revision 2 from the ID register
  assign read_id      = req_q && !req_prev && !we_q && (addr_q == 8'h00);
  assign rdata_new[0] = rdata_old[0] && !read_id;
  assign rdata_new[1] = rdata_old[1] || read_id;

endmodule
