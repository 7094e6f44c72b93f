// Chimborazo-EDC shared types

package edc_pkg;

  // settings
  typedef struct packed {
    logic [19:0] scan_length;
    logic [19:0] idle_cycles;
    logic [10:0] search_lo;
    logic [10:0] search_hi;
    logic [7:0]  edge_threshold;
    logic [2:0]  predict_k;
    logic [11:0] gate_width;
    logic [9:0]  notch_min_length;
    logic [9:0]  notch_max_length;
    logic [13:0] notch_min_depth;
    logic [13:0] notch_max_depth;
    logic [9:0]  class_margin;
    logic [7:0]  strong_level;
    logic [7:0]  weak_level;
    logic [2:0]  ridge_weak;
    logic [4:0]  ridge_shift;
    logic [2:0]  crack_min;
    logic [7:0]  crack_min_length;
    logic [7:0]  chip_min_pixels;
    logic [11:0] reacquire_length;
    logic [7:0]  tag;
  } cfg_t;

  localparam cfg_t CFG_RESET = '{
    scan_length:      20'd1024,
    idle_cycles:      20'd65535,
    search_lo:        11'd2,
    search_hi:        11'd2045,
    edge_threshold:   8'd32,
    predict_k:        3'd3,
    gate_width:       12'd24,
    notch_min_length: 10'd8,
    notch_max_length: 10'd200,
    notch_min_depth:  14'd40,
    notch_max_depth:  14'd4000,
    class_margin:     10'd8,
    strong_level:     8'd40,
    weak_level:       8'd90,
    ridge_weak:       3'd0,
    ridge_shift:      5'd20,
    crack_min:        3'd3,
    crack_min_length: 8'd6,
    chip_min_pixels:  8'd4,
    reacquire_length: 12'd512,
    tag:              8'd0
  };

  // record types
  localparam logic [3:0] REC_CHIP       = 4'd1;
  localparam logic [3:0] REC_CRACK      = 4'd2;
  localparam logic [3:0] REC_NOTCH      = 4'd3;
  localparam logic [3:0] REC_SATURATED  = 4'd4;
  localparam logic [3:0] REC_LOST       = 4'd5;
  localparam logic [3:0] REC_LINE_ERROR = 4'd6;
  localparam logic [3:0] REC_SCAN_END   = 4'd7;

  // scan end reasons
  localparam logic [1:0] END_LENGTH    = 2'd0;
  localparam logic [1:0] END_IDLE      = 2'd1;
  localparam logic [1:0] END_NEXT_SCAN = 2'd2;
  localparam logic [1:0] END_WRONG     = 2'd3;

  // per-line context, from the line sequencer
  typedef struct packed {
    logic [11:0] scan;       // scan number
    logic [19:0] line;       // line index within the scan
    logic        first;      // first line of its scan
    logic        last;       // last line of its scan (rows only: closes the strip)
    logic [2:0]  slot;       // good-line count mod 8, index of the forecast table
  } line_info_t;

  // record of two beats: beat 0 in [63:0], beat 1 in [127:64]
  typedef logic [127:0] record_t;

endpackage
