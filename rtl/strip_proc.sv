// Strip processor

module strip_proc
  import edc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cls_we,
  input  logic         cls_strip,
  input  logic         row_done,
  input  logic         row_strip,
  input  logic [4:0]   row_line,
  input  logic [10:0]  row_base,
  input  logic [12:0]  row_forecast,
  input  logic         row_start,
  input  logic         strip_ready,
  input  logic         ready_strip,
  input  logic [5:0]   ready_rows,
  input  logic [11:0]  ready_scan,
  input  logic [19:0]  ready_line,
  input  logic         ready_open_last,
  input  cfg_t         ready_cfg,
  output logic         proc_active,
  output logic         proc_strip,
  output logic [3:0]   proc_en0,
  output logic [3:0]   proc_we0,
  output logic [15:0]  proc_wmask0,
  output logic [35:0]  proc_addr0,
  output logic [127:0] proc_wdata0,
  input  logic [255:0] store_rdata0,
  output logic [3:0]   proc_en1,
  output logic [35:0]  proc_addr1,
  input  logic [255:0] store_rdata1,
  output logic         strip_rec_valid,
  input  logic         strip_rec_ready,
  output record_t      strip_rec_data,
  output logic         strip_busy,
  output logic         saturated
);

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_SEED_SCAN,
    ST_GROW,
    ST_RESCAN_WAIT,
    ST_RESCAN,
    ST_CHIP_WAIT,
    ST_CHIP_SEND,
    ST_RIDGE_SCAN,
    ST_WALK,
    ST_CRACK_SEND,
    ST_CUT
  } state_t;

  localparam logic [31:0] VISITED = 32'hC0C0_C0C0;

  state_t       state;
  logic         gclk;
  logic         table_clk;

  // pending and current strip
  logic         pending;
  logic         pending_strip;
  logic [5:0]   pending_rows;
  logic [11:0]  pending_scan;
  logic [19:0]  pending_line;
  logic         pending_open_last;
  cfg_t         pending_cfg;
  logic         open_first;
  logic         open_last;
  logic [4:0]   last_line;
  logic [5:0]   strip_rows;
  logic [11:0]  strip_scan;
  logic [19:0]  strip_line;
  logic [7:0]   chip_min;
  logic [2:0]   crack_min;
  logic [7:0]   crack_length;
  logic         follower_phase;
  logic         start_strip;
  logic         cut;

  // line table
  logic [18:0]  line_table [64];
  logic [7:0]   shift_table [64];
  logic [7:0]   strip_shift [32];
  logic [8:0]   strip_base [32];
  logic [8:0]   row_base_last;
  logic [9:0]   row_step;
  logic [7:0]   row_shift;
  logic [12:0]  row_offset;
  logic         row_write;
  logic [5:0]   row_entry;
  logic [18:0]  row_value;
  logic [4:0]   table_line;
  logic [5:0]   table_index;
  logic [18:0]  table_word;
  logic [63:0]  start_marks;
  logic [31:0]  strip_starts;
  logic         up_joined;
  logic         down_joined;
  logic [8:0]   table_base;
  logic [9:0]   table_offset;
  logic [8:0]   tip_base;
  logic [8:0]   end_base;

  // raster and candidate streams
  logic         candidate_mode;
  logic         stream_candidate;
  logic         stream_on;
  logic         stream_begin;
  logic         restart;
  logic         rescan_begin;
  logic [4:0]   pos_line;
  logic [5:0]   pos_word;
  logic         pos_lead;
  logic         pos_flush;
  logic         pos_first;
  logic         pos_test;
  logic         pos_last;
  logic         line_end;
  logic         read_valid;
  logic [4:0]   read_line;
  logic [5:0]   read_word;
  logic         read_first;
  logic         read_edge;
  logic         read_test;
  logic         read_last;
  logic         read_open;
  logic         read_up_cut;
  logic         read_down_cut;
  logic         data_valid;
  logic [4:0]   data_line;
  logic [5:0]   data_word;
  logic         data_first;
  logic         data_edge;
  logic         data_test;
  logic         data_last;
  logic         data_open;
  logic         data_up_cut;
  logic         data_down_cut;
  logic [4:0]   raster_line;
  logic [5:0]   raster_word;
  logic [4:0]   rescan_line;
  logic         rescan_resume;
  logic [4:0]   window_line_first;
  logic [4:0]   window_line_last;
  logic [4:0]   window_line_end;
  logic [5:0]   window_test_first;
  logic [5:0]   window_test_last;
  logic [5:0]   window_word_last;
  logic [4:0]   box_line_first;
  logic [4:0]   box_line_last;
  logic [4:0]   box_start;
  logic [11:0]  radial_below;
  logic [11:0]  radial_above;
  logic [9:0]   box_word_first;
  logic [9:0]   box_word_last;
  logic [8:0]   next_base;
  logic [4:0]   stream_next_line;
  logic [4:0]   base_line;
  logic [5:0]   next_test_first;
  logic [5:0]   next_test_last;
  logic         read_up_inside;
  logic         read_down_inside;
  logic         data_up_inside;
  logic         data_down_inside;
  logic [31:0]  cur_up;
  logic [31:0]  cur_mid;
  logic [31:0]  cur_down;
  logic [7:0]   left_up;
  logic [7:0]   left_mid;
  logic [7:0]   left_down;
  logic [4:0]   cur_line;
  logic [5:0]   cur_word;
  logic [31:0]  new_up;
  logic [31:0]  new_mid;
  logic [31:0]  new_down;
  logic [3:0]   raster_match;
  logic [3:0]   candidate_match;
  logic [3:0]   match;
  logic [1:0]   match_byte;
  logic         match_found;
  logic [4:0]   match_line;
  logic [7:0]   match_col;
  logic         hit;
  logic [4:0]   hit_line;
  logic [7:0]   hit_col;
  logic [2:0]   hit_value;
  logic [2:0]   hit_orient;
  logic         scan_done;

  // neighbourhood step
  logic         stepping;
  logic [1:0]   step_stage;
  logic [4:0]   step_line;
  logic [7:0]   step_col;
  logic         step_fresh;
  logic         step_read;
  logic         step_mark;
  logic         step_side;
  logic         step_last;
  logic         grow_mode;
  logic [1:0]   step_byte;
  logic [3:0]   byte_select;
  logic         has_up;
  logic         has_down;
  logic         has_left;
  logic         has_right;
  logic         side_left;
  logic         side_right;
  logic [7:0]   shift_up;
  logic [7:0]   shift_down;
  logic [9:0]   pos_index;
  logic [9:0]   up_word;
  logic [9:0]   down_word;
  logic [9:0]   side_addr_up;
  logic [9:0]   side_addr_down;
  logic [5:0]   side_addr_mid;
  logic         up_inside;
  logic         down_inside;
  logic         side_up_inside;
  logic         side_down_inside;
  logic         side_mid_inside;
  logic         up_inside_step;
  logic         down_inside_step;
  logic         side_up_step;
  logic         side_down_step;
  logic [7:0]   col_up;
  logic [7:0]   col_down;
  logic [5:0]   bank_word_addr [4];
  logic [5:0]   bank_side_addr [4];
  logic [3:0]   bank_inside;
  logic [3:0]   bank_side_inside;
  logic [5:0]   mark_word_addr [4];
  logic [5:0]   mark_side_addr [4];
  logic [3:0]   mark_inside;
  logic [3:0]   mark_side_inside;
  logic [4:0]   grow_top_line;
  logic [3:0]   window;
  logic [3:0]   centre;
  logic [4:0]   addr_line;
  logic [3:0]   bank_mid;
  logic [3:0]   bank_up;
  logic [3:0]   bank_down;
  logic [3:0]   bank_valid;
  logic [3:0]   bank_keep;
  logic [11:0]  bank_high;
  logic [3:0]   side_mark;
  logic [15:0]  mark;
  logic [7:0]   select_up;
  logic [7:0]   select_mid;
  logic [7:0]   select_down;
  logic [127:0] bank_word;
  logic [127:0] bank_side;
  logic [31:0]  word_up;
  logic [31:0]  word_mid;
  logic [31:0]  word_down;
  logic [31:0]  side_up;
  logic [31:0]  side_mid;
  logic [31:0]  side_down;
  logic [23:0]  row_up;
  logic [23:0]  row_mid;
  logic [23:0]  row_down;
  logic [63:0]  nbr_byte;
  logic [7:0]   nbr_inside;
  logic         next_valid;
  logic [4:0]   next_line;
  logic [7:0]   next_col;

  // region grower
  logic         seed_hit;
  logic         region_start;
  logic         grow_capture;
  logic         grow_advance;
  logic         grow_next_valid;
  logic [4:0]   grow_next_line;
  logic [7:0]   grow_next_col;
  logic         grow_overflow;
  logic         grow_busy;
  logic [4:0]   grow_table_line;
  logic [4:0]   grow_line_first;
  logic [4:0]   grow_line_last;
  logic [13:0]  grow_pixels;
  logic [10:0]  grow_radial_min;
  logic [10:0]  grow_radial_max;
  logic [10:0]  grow_depth;
  logic         grow_strong;
  logic [7:0]   grow_first_low;
  logic [7:0]   grow_first_high;
  logic [7:0]   grow_last_low;
  logic [7:0]   grow_last_high;
  logic         reach_first;
  logic         reach_last;
  logic         centre_strong;

  // line mapping
  logic [3:0]   map_part_count [4];
  logic [2:0]   map_part_high [4];
  logic [3:0]   map_part_any;
  logic [5:0]   map_count;
  logic [4:0]   map_last;
  logic         map_any;
  logic [11:0]  map_scan;
  logic [19:0]  map_base;
  logic [3:0]   map_stage;
  logic [5:0]   first_low;
  logic [5:0]   tip_low;
  logic [5:0]   end_low;
  logic         map_busy;
  logic [19:0]  first_mapped;
  logic [19:0]  tip_mapped;
  logic [19:0]  end_mapped;

  // crack follower
  logic         tip_hit;
  logic         walk_start;
  logic         walk_capture;
  logic         walk_advance;
  logic         walk_next_valid;
  logic [4:0]   walk_next_line;
  logic [7:0]   walk_next_col;
  logic [4:0]   walk_tip_line;
  logic [7:0]   walk_tip_col;
  logic [4:0]   walk_end_line;
  logic [7:0]   walk_end_col;
  logic [13:0]  walk_length;
  logic         chip_done;
  logic         chip_wanted;
  logic         walk_done;
  logic         crack_wanted;
  logic [2:0]   walk_strength;
  logic [2:0]   walk_orient;
  logic         walk_reach_first;
  logic         walk_reach_last;
  logic [7:0]   walk_first_high;
  logic [7:0]   walk_last_low;
  logic [7:0]   walk_last_high;
  logic [7:0]   first_reach;
  logic [8:0]   last_base;
  logic [7:0]   last_span;
  logic [7:0]   crack_limit;

  // records
  logic         record_valid;
  record_t      record_data;
  record_t      chip_record;
  record_t      crack_record;
  record_t      saturated_record;
  logic         load_chip;
  logic         load_crack;
  logic         load_saturated;

  function automatic logic weak_or_strong(input logic [7:0] value);
    return value[7] ^ value[6];
  endfunction

  function automatic logic visited(input logic [7:0] value);
    return value[7] & value[6];
  endfunction

  // Pick the bytes of columns c-1, c and c+1 from a word and its side word
  function automatic logic [23:0] columns(input logic [31:0] word, input logic [31:0] side,
                                          input logic [3:0] position);
    logic [47:0] row;
    logic [23:0] picked;
    row    = {side[7:0], word, side[31:24]};
    picked = '0;
    for (int j = 0; j < 4; j++) begin
      picked = picked | (row[8*j +: 24] & {24{position[j]}});
    end
    return picked;
  endfunction

  // Clock the control while a strip is pending or worked on
  assign strip_busy = (state != ST_IDLE) | pending | record_valid;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (strip_busy | strip_ready | saturated),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Clock the line table only when a row completes
  clock_gate u_table_gate (
    .clk     (clk),
    .enable  (row_done | row_write),
    .scan_en (scan_en),
    .gclk    (table_clk)
  );

  // Store base / 4 and forecast - 4 * base of each strip line, one cycle late
  assign row_offset = row_forecast - {row_base, 2'b00};

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_write <= 1'b0;
    end else begin
      row_write <= row_done;
    end
  end

  always_ff @(posedge table_clk) begin
    if (row_done) begin
      row_entry <= {row_strip, row_line};
      row_value <= {row_base[10:2], row_offset[9:0]};
    end
  end

  // Keep each line's base less the base of the line above, in words, saturated.
  // Rows arrive in strip order, so the row before is the line above. Line 0 has no
  // line above in its strip and never uses its entry.
  assign row_step = {1'b0, row_base[10:2]} - {1'b0, row_base_last};

  always_ff @(posedge table_clk) begin
    if (row_done) begin
      row_base_last <= row_base[10:2];
      if (!row_step[9] && row_step[8:7] != 2'b00) begin
        row_shift <= 8'h7f;
      end else if (row_step[9] && row_step[8:7] != 2'b11) begin
        row_shift <= 8'h80;
      end else begin
        row_shift <= row_step[7:0];
      end
    end
  end

  always_ff @(posedge table_clk) begin
    if (row_write) begin
      line_table[row_entry]  <= row_value;
      shift_table[row_entry] <= row_shift;
    end
  end

  // Mark the strip lines that start a scan
  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_marks <= '0;
    end else if (row_done) begin
      start_marks[{row_strip, row_line}] <= row_start;
    end
  end

  // Take the processor's strip from the tables once, ahead of the lookups by line
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      strip_shift[i] = shift_table[{proc_strip, 5'(i)}];
      strip_base[i]  = line_table[{proc_strip, 5'(i)}][18:10];
    end
  end

  // Register the line table address, then read it. Choosing the address and
  // reading the 64 entries in one cycle missed timing at the slow corner.
  assign table_line = follower_phase ? step_line : grow_table_line;

  always_ff @(posedge gclk) begin
    table_index <= {proc_strip, table_line};
    table_word  <= line_table[table_index];
  end

  assign table_base   = table_word[18:10];
  assign table_offset = table_word[9:0];

  // Hold a handed-over strip until the processor takes it, and cut the strip
  // being worked on once the classifier writes a new strip into its buffer
  assign start_strip = (state == ST_IDLE) & pending;
  assign cut         = cls_we & (cls_strip == proc_strip) & (state != ST_IDLE) & (state != ST_CUT);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (strip_ready) begin
      pending <= 1'b1;
    end else if (start_strip) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (strip_ready) begin
      pending_strip <= ready_strip;
      pending_rows  <= ready_rows;
      pending_scan  <= ready_scan;
      pending_line  <= ready_line;
      pending_open_last <= ready_open_last;
      pending_cfg   <= ready_cfg;
    end
  end

  // Take the strip and its settings
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      proc_strip <= 1'b0;
    end else if (start_strip) begin
      proc_strip <= pending_strip;
    end
  end

  always_ff @(posedge gclk) begin
    if (start_strip) begin
      strip_rows   <= pending_rows;
      last_line    <= 5'(pending_rows - 6'd1);
      strip_scan   <= pending_scan;
      strip_line   <= pending_line;
      open_first   <= pending_strip ? !start_marks[32] : !start_marks[0];
      strip_starts <= pending_strip ? start_marks[63:32] : start_marks[31:0];
      open_last    <= pending_open_last;
      chip_min     <= (pending_cfg.chip_min_pixels == 8'd0) ? 8'd1 : pending_cfg.chip_min_pixels;
      crack_min    <= (pending_cfg.crack_min == 3'd0) ? 3'd1 : pending_cfg.crack_min;
      crack_length <= pending_cfg.crack_min_length;
    end
  end

  // Sequence the grower, the follower and the cut
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
    end else if (cut) begin
      state <= ST_CUT;
    end else begin
      case (state)
        ST_IDLE: begin
          if (pending) begin
            state <= ST_SEED_SCAN;
          end
        end
        ST_SEED_SCAN: begin
          if (hit) begin
            state <= ST_GROW;
          end else if (scan_done) begin
            state <= ST_RIDGE_SCAN;
          end
        end
        ST_GROW: begin
          if (step_last && !grow_next_valid) begin
            state <= grow_overflow ? ST_RESCAN_WAIT : ST_CHIP_WAIT;
          end
        end
        ST_RESCAN_WAIT: begin
          if (!grow_busy) begin
            state <= ST_RESCAN;
          end
        end
        ST_RESCAN: begin
          if (hit) begin
            state <= ST_GROW;
          end else if (scan_done) begin
            state <= ST_CHIP_WAIT;
          end
        end
        ST_CHIP_WAIT: begin
          if (chip_done) begin
            state <= (chip_wanted && record_valid) ? ST_CHIP_SEND : ST_SEED_SCAN;
          end
        end
        ST_CHIP_SEND: begin
          if (!record_valid) begin
            state <= ST_SEED_SCAN;
          end
        end
        ST_RIDGE_SCAN: begin
          if (hit) begin
            state <= ST_WALK;
          end else if (scan_done) begin
            state <= ST_IDLE;
          end
        end
        ST_WALK: begin
          if (walk_done) begin
            state <= crack_wanted ? ST_CRACK_SEND : ST_RIDGE_SCAN;
          end
        end
        ST_CRACK_SEND: begin
          if (!record_valid && !map_busy) begin
            state <= ST_RIDGE_SCAN;
          end
        end
        default: begin
          if (!record_valid) begin
            state <= ST_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      follower_phase <= 1'b0;
    end else if (start_strip) begin
      follower_phase <= 1'b0;
    end else if (state == ST_SEED_SCAN && scan_done && !cut) begin
      follower_phase <= 1'b1;
    end
  end

  assign proc_active = (state != ST_IDLE) & (state != ST_CUT);

  // Report a region or a walk at once when the record register is free
  assign chip_done    = (state == ST_CHIP_WAIT) & ~grow_busy & ~map_busy;
  assign crack_wanted = walk_length >= 14'(crack_limit);

  // Drop the length limit for a walk that reaches an open line, a cycle after the
  // follower sees it. A walk is judged at the end of its last step, four cycles after
  // that step took its end, so the limit is in place by then.
  always_ff @(posedge gclk) begin
    crack_limit <= (walk_reach_first || walk_reach_last) ? 8'd0 : crack_length;
  end

  // Judge the region a cycle late, which is safe because its bounds and count
  // settle at least two cycles before the grower goes idle
  always_ff @(posedge gclk) begin
    reach_first <= open_first & (grow_line_first == 5'd0);
    reach_last  <= open_last & (grow_line_last == last_line);
    chip_wanted <= (grow_pixels >= 14'(chip_min)) | (open_first & (grow_line_first == 5'd0))
                   | (open_last & (grow_line_last == last_line));
  end
  assign walk_done    = (state == ST_WALK) & step_last & ~walk_next_valid;

  // Start or resume a stream on entry to a scan state
  always_comb begin
    case (state)
      ST_IDLE:       stream_begin = pending;
      ST_SEED_SCAN:  stream_begin = data_valid && data_last;
      ST_CHIP_WAIT:  stream_begin = chip_done && !(chip_wanted && record_valid);
      ST_CHIP_SEND:  stream_begin = !record_valid;
      ST_WALK:       stream_begin = walk_done && !crack_wanted;
      ST_CRACK_SEND: stream_begin = !record_valid && !map_busy;
      default:       stream_begin = 1'b0;
    endcase
  end

  assign restart        = (state == ST_IDLE) | (state == ST_SEED_SCAN);
  assign candidate_mode = (state == ST_RESCAN);

  // Keep the raster position, which is where a scan resumes
  always_ff @(posedge gclk) begin
    if (start_strip) begin
      raster_line <= 5'd0;
      raster_word <= 6'd0;
    end else if (!stream_candidate && data_valid && !hit) begin
      raster_line <= data_line;
      raster_word <= data_word;
    end
  end

  // Bound the candidate search by the region's lines and radial indices plus one pixel.
  // Each line's words follow from its own base, so the window is set line by line.
  assign box_line_first = (grow_line_first == 5'd0) ? 5'd0 : grow_line_first - 5'd1;
  assign box_line_last  = (grow_line_last == last_line) ? last_line : grow_line_last + 5'd1;
  assign box_start      = rescan_resume ? rescan_line : box_line_first;
  assign radial_below   = {1'b0, grow_radial_min} - 12'd1;
  assign radial_above   = {1'b0, grow_radial_max} + 12'd1;

  always_ff @(posedge gclk) begin
    if (state == ST_RESCAN_WAIT) begin
      window_line_first <= box_line_first;
      window_line_last  <= box_line_last;
      window_line_end   <= (box_start == box_line_first) ? box_line_last : box_start - 5'd1;
      box_word_first    <= radial_below[11:2];
      box_word_last     <= radial_above[11:2];
    end
  end

  // Look up the base of the line that the candidate stream starts on, then of the
  // line that it takes next. The start line's base stands in the cycle of
  // rescan_begin, and a line's next base two cycles after the line starts.
  assign stream_next_line = (pos_line == window_line_last) ? window_line_first : pos_line + 5'd1;
  assign base_line        = (state == ST_RESCAN_WAIT) ? box_start : stream_next_line;

  always_ff @(posedge gclk) begin
    next_base <= strip_base[base_line];
  end

  // Turn the radial bounds into tested words of a line with the given base
  function automatic logic [5:0] window_word(input logic [9:0] radial_word, input logic [8:0] base);
    logic [10:0] word;
    word = {radial_word[9], radial_word} - {2'b00, base};
    if (word[10]) begin
      return 6'd0;
    end else if (word[9:6] != 4'd0) begin
      return 6'd63;
    end
    return word[5:0];
  endfunction

  assign next_test_first  = window_word(box_word_first, next_base);
  assign next_test_last   = window_word(box_word_last, next_base);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rescan_begin <= 1'b0;
    end else begin
      rescan_begin <= (state == ST_RESCAN_WAIT) & !grow_busy & !cut;
    end
  end

  // Resume a later candidate search at the line of the last candidate
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rescan_resume <= 1'b0;
    end else if (seed_hit) begin
      rescan_resume <= 1'b0;
    end else if (candidate_mode && hit) begin
      rescan_resume <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (candidate_mode && hit) begin
      rescan_line <= hit_line;
    end
  end

  // Remember which kind of stream runs, to keep the state decode off the stream paths
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stream_candidate <= 1'b0;
    end else if (stream_begin) begin
      stream_candidate <= 1'b0;
    end else if (rescan_begin) begin
      stream_candidate <= 1'b1;
    end
  end

  // Keep the window of the line that the candidate stream reads. A line takes at
  // least two cycles, so the next line's base is looked up before the line ends.
  always_ff @(posedge gclk) begin
    if (rescan_begin || (stream_on && stream_candidate && line_end)) begin
      window_test_first <= next_test_first;
      window_test_last  <= next_test_last;
      window_word_last  <= (next_test_last == 6'd63) ? 6'd63 : next_test_last + 6'd1;
    end
  end

  // Issue one word position a cycle
  //
  // A line whose test starts at word 0 starts at a lead position, word -1, and a line
  // whose test ends at word 63 ends at a flush position, word 64. Both lie outside the
  // line's own window but can lie inside the windows of the lines above and below,
  // whose words there give the context of columns 0 and 255.
  //
  // A region that reaches radial index 2047 has its upper bound at word 512, past every
  // window (bases stop at word 448), so its search runs to the end of each line. That
  // bound is outside the range of window_word(), which reads bit 9 as a sign, so the
  // window's last words are not used for it.
  assign pos_test = ~pos_lead & (pos_flush | (pos_word > window_test_first));
  assign line_end = (window_test_last == 6'd63 || box_word_last[9]) ? pos_flush
                    : (pos_word == window_word_last) & ~pos_lead;

  always_comb begin
    if (stream_candidate) begin
      pos_last = line_end & (pos_line == window_line_end);
    end else begin
      pos_last = (pos_line == last_line) & (pos_word == 6'd63);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stream_on <= 1'b0;
    end else if (cut || hit) begin
      stream_on <= 1'b0;
    end else if (stream_begin || rescan_begin) begin
      stream_on <= 1'b1;
    end else if (pos_last) begin
      stream_on <= 1'b0;
    end
  end

  // Load the step pixel here too, so that the port addresses need no choice of source
  always_ff @(posedge gclk) begin
    if (hit) begin
      pos_line  <= hit_line;
      pos_word  <= hit_col[7:2];
      pos_lead  <= 1'b0;
      pos_flush <= 1'b0;
      pos_first <= 1'b0;
    end else if (step_last && next_valid) begin
      pos_line <= next_line;
      pos_word <= next_col[7:2];
    end else if (stream_begin) begin
      pos_line  <= restart ? 5'd0 : raster_line;
      pos_word  <= restart ? 6'd0 : raster_word;
      pos_lead  <= 1'b0;
      pos_flush <= 1'b0;
      pos_first <= 1'b0;
    end else if (rescan_begin) begin
      pos_line  <= rescan_resume ? rescan_line : window_line_first;
      pos_word  <= next_test_first - 6'd1;
      pos_lead  <= next_test_first == 6'd0;
      pos_flush <= 1'b0;
      pos_first <= 1'b1;
    end else if (stream_on) begin
      if (stream_candidate) begin
        if (line_end) begin
          pos_line  <= stream_next_line;
          pos_word  <= next_test_first - 6'd1;
          pos_lead  <= next_test_first == 6'd0;
          pos_flush <= 1'b0;
          pos_first <= 1'b1;
        end else if (pos_word == 6'd63 && !pos_lead) begin
          pos_word  <= 6'd0;
          pos_flush <= 1'b1;
          pos_first <= 1'b0;
        end else begin
          pos_word  <= pos_word + 6'd1;
          pos_lead  <= 1'b0;
          pos_first <= 1'b0;
        end
      end else if (pos_word == 6'd63) begin
        pos_line <= pos_line + 5'd1;
        pos_word <= 6'd0;
      end else begin
        pos_word <= pos_word + 6'd1;
      end
    end
  end

  // Carry each position to its read data
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else if (cut || hit) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= stream_on;
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge gclk) begin
    read_line  <= pos_line;
    read_word  <= pos_word;
    read_first <= pos_first;
    read_edge  <= pos_lead | pos_flush;
    read_test  <= pos_test;
    read_last  <= pos_last;
    read_open  <= ((pos_line == 5'd0) && open_first) || ((pos_line == last_line) && open_last);
    read_up_cut   <= strip_starts[pos_line];
    read_down_cut <= strip_starts[5'(pos_line + 5'd1)];
    read_up_inside   <= up_inside;
    read_down_inside <= down_inside;
    data_line  <= read_line;
    data_word  <= read_word;
    data_first <= read_first;
    data_edge  <= read_edge;
    data_test  <= read_test;
    data_last  <= read_last;
    data_open  <= read_open;
    data_up_cut   <= read_up_cut;
    data_down_cut <= read_down_cut;
    data_up_inside   <= read_up_inside;
    data_down_inside <= read_down_inside;
  end

  // Decode the strip and banks of the arriving words one cycle ahead
  always_ff @(posedge gclk) begin
    for (int b = 0; b < 8; b++) begin
      if (stepping) begin
        select_mid[b]  <= (proc_strip == b[2]) && (step_line[1:0] == 2'(b));
        select_up[b]   <= (proc_strip == b[2]) && (step_line[1:0] == 2'(b + 1));
        select_down[b] <= (proc_strip == b[2]) && (step_line[1:0] == 2'(b + 3));
      end else begin
        select_mid[b]  <= (proc_strip == b[2]) && (read_line[1:0] == 2'(b));
        select_up[b]   <= (proc_strip == b[2]) && (read_line[1:0] == 2'(b + 1));
        select_down[b] <= (proc_strip == b[2]) && (read_line[1:0] == 2'(b + 3));
      end
    end
  end

  // Sort the read words by line
  always_comb begin
    word_up   = '0;
    word_mid  = '0;
    word_down = '0;
    side_up   = '0;
    side_mid  = '0;
    side_down = '0;
    for (int b = 0; b < 8; b++) begin
      word_up   = word_up | (store_rdata1[32*b +: 32] & {32{select_up[b]}});
      word_mid  = word_mid | (store_rdata1[32*b +: 32] & {32{select_mid[b]}});
      word_down = word_down | (store_rdata1[32*b +: 32] & {32{select_down[b]}});
      side_up   = side_up | (store_rdata0[32*b +: 32] & {32{select_up[b]}});
      side_mid  = side_mid | (store_rdata0[32*b +: 32] & {32{select_mid[b]}});
      side_down = side_down | (store_rdata0[32*b +: 32] & {32{select_down[b]}});
    end
  end

  // Keep the banks of the processor's strip for the marks
  assign bank_word = proc_strip ? store_rdata1[255:128] : store_rdata1[127:0];
  assign bank_side = proc_strip ? store_rdata0[255:128] : store_rdata0[127:0];

  // Test the arriving word in raster order
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (!follower_phase) begin
        raster_match[k] = (word_mid[8*k+6 +: 2] == 2'b10) || (data_open && (word_mid[8*k+6 +: 2] == 2'b01));
      end else begin
        raster_match[k] = !visited(word_mid[8*k +: 8]) && (word_mid[8*k +: 3] >= crack_min);
      end
    end
  end

  // Test the previous word for candidates beside the region
  assign new_up   = (data_line == 5'd0 || data_up_cut || !data_up_inside) ? 32'd0 : word_up;
  assign new_mid  = data_edge ? 32'd0 : word_mid;
  assign new_down = (data_line == last_line || data_down_cut || !data_down_inside) ? 32'd0 : word_down;

  always_comb begin
    logic [47:0] up_row;
    logic [47:0] mid_row;
    logic [47:0] down_row;
    logic        touch;
    up_row   = {new_up[7:0], cur_up, left_up};
    mid_row  = {new_mid[7:0], cur_mid, left_mid};
    down_row = {new_down[7:0], cur_down, left_down};
    for (int k = 0; k < 4; k++) begin
      touch = visited(mid_row[8*k +: 8]) || visited(mid_row[8*k+16 +: 8]);
      for (int d = 0; d < 3; d++) begin
        touch = touch || visited(up_row[8*(k+d) +: 8]) || visited(down_row[8*(k+d) +: 8]);
      end
      candidate_match[k] = weak_or_strong(cur_mid[8*k +: 8]) && touch;
    end
  end

  always_ff @(posedge gclk) begin
    if (stream_candidate && data_valid) begin
      left_up   <= data_first ? 8'd0 : cur_up[31:24];
      left_mid  <= data_first ? 8'd0 : cur_mid[31:24];
      left_down <= data_first ? 8'd0 : cur_down[31:24];
      cur_up    <= new_up;
      cur_mid   <= new_mid;
      cur_down  <= new_down;
      cur_line  <= data_line;
      cur_word  <= data_word;
    end
  end

  // Report the first match of the word
  assign match = stream_candidate ? (candidate_match & {4{data_test}}) : raster_match;

  always_comb begin
    match_byte = 2'd3;
    for (int k = 3; k >= 0; k--) begin
      if (match[k]) begin
        match_byte = 2'(k);
      end
    end
  end

  assign match_found = data_valid & ~hit & (|match);
  assign match_line  = stream_candidate ? cur_line : data_line;
  assign match_col   = {(stream_candidate ? cur_word : data_word), match_byte};
  assign scan_done   = data_valid & data_last & ~hit & ~match_found;

  // Act on a match one cycle later and drop the word that arrives meanwhile
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      hit <= 1'b0;
    end else begin
      hit <= match_found & ~cut;
    end
  end

  always_ff @(posedge gclk) begin
    if (match_found) begin
      hit_line  <= match_line;
      hit_col   <= match_col;
      hit_value  <= word_mid[8*match_byte +: 3];
      hit_orient <= word_mid[8*match_byte+3 +: 3];
    end
  end

  // Step through four cycles per pixel
  assign grow_mode  = (state == ST_GROW);
  assign step_read  = stepping & (step_stage == 2'd0);
  assign step_mark  = stepping & (step_stage == 2'd2);
  assign step_side  = stepping & (step_stage == 2'd3) & grow_mode;
  assign step_last  = stepping & (step_stage == 2'd3);
  assign next_valid = grow_mode ? grow_next_valid : walk_next_valid;
  assign next_line  = grow_mode ? grow_next_line : walk_next_line;
  assign next_col   = grow_mode ? grow_next_col : walk_next_col;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stepping   <= 1'b0;
      step_stage <= 2'd0;
    end else if (cut) begin
      stepping <= 1'b0;
    end else if (hit) begin
      stepping   <= 1'b1;
      step_stage <= 2'd0;
    end else if (stepping) begin
      step_stage <= step_stage + 2'd1;
      if (step_last && !next_valid) begin
        stepping <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (hit) begin
      step_line  <= hit_line;
      step_col   <= hit_col;
      step_fresh <= 1'b1;
    end else if (step_last && next_valid) begin
      step_line  <= next_line;
      step_col   <= next_col;
      step_fresh <= 1'b0;
    end
  end

  // Look up the scan starts at and below the step line, ready by the third cycle
  always_ff @(posedge gclk) begin
    up_joined   <= !strip_starts[step_line];
    down_joined <= !strip_starts[5'(step_line + 5'd1)];
  end

  assign step_byte  = step_col[1:0];
  assign has_up     = (step_line != 5'd0) & up_joined;
  assign has_down   = (step_line != last_line) & down_joined;
  assign has_left   = step_col != 8'd0;
  assign has_right  = step_col != 8'd255;
  assign side_left  = step_byte == 2'd0;
  assign side_right = step_byte == 2'd3;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      window[k] = (k + 1 >= int'(step_byte)) && (k <= int'(step_byte) + 1);
      centre[k] = k == int'(step_byte);
    end
  end

  // Find the words of lines l-1 and l+1 at the radial index of the position.
  // Bases are whole words, so a line's column c is column c + 4 * shift on the line
  // above and c - 4 * shift below, with the byte in the word unchanged. A word
  // outside its line's window is read at its address modulo 64 to keep the range
  // test off the enables, and its bytes are never tested or marked.
  assign addr_line  = pos_line;
  assign shift_up   = strip_shift[pos_line];
  assign shift_down = strip_shift[5'(pos_line + 5'd1)];
  assign pos_index  = {{3{pos_lead}}, pos_lead | pos_flush, pos_word};
  assign up_word    = pos_index + {{2{shift_up[7]}}, shift_up};
  assign down_word  = pos_index - {{2{shift_down[7]}}, shift_down};
  assign up_inside   = up_word[9:6] == 4'd0;
  assign down_inside = down_word[9:6] == 4'd0;

  // Take the side word left of byte 0 or right of byte 3, where it lies in the window
  assign side_addr_up   = side_left ? up_word - 10'd1 : up_word + 10'd1;
  assign side_addr_down = side_left ? down_word - 10'd1 : down_word + 10'd1;
  assign side_addr_mid  = side_left ? pos_word - 6'd1 : pos_word + 6'd1;
  assign side_up_inside   = (side_left | side_right) & (side_addr_up[9:6] == 4'd0);
  assign side_down_inside = (side_left | side_right) & (side_addr_down[9:6] == 4'd0);
  assign side_mid_inside  = (side_left & has_left) | (side_right & has_right);

  // Map lines l-1, l and l+1 to their banks
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_mid[b]  = addr_line[1:0] == 2'(b);
      bank_up[b]   = addr_line[1:0] == 2'(b + 1);
      bank_down[b] = addr_line[1:0] == 2'(b + 3);
      bank_valid[b] = bank_mid[b] || (bank_up[b] && addr_line != 5'd0)
                      || (bank_down[b] && addr_line != last_line);
      bank_keep[b]  = bank_mid[b] || (bank_up[b] && has_up) || (bank_down[b] && has_down);
      if (b == 3 && bank_up[b]) begin
        bank_high[3*b +: 3] = addr_line[4:2] - 3'd1;
      end else if (b == 0 && bank_down[b]) begin
        bank_high[3*b +: 3] = addr_line[4:2] + 3'd1;
      end else begin
        bank_high[3*b +: 3] = addr_line[4:2];
      end
      if (bank_up[b]) begin
        bank_word_addr[b]   = up_word[5:0];
        bank_side_addr[b]   = side_addr_up[5:0];
        bank_inside[b]      = up_inside;
        bank_side_inside[b] = side_up_inside;
      end else if (bank_down[b]) begin
        bank_word_addr[b]   = down_word[5:0];
        bank_side_addr[b]   = side_addr_down[5:0];
        bank_inside[b]      = down_inside;
        bank_side_inside[b] = side_down_inside;
      end else begin
        bank_word_addr[b]   = pos_word;
        bank_side_addr[b]   = side_addr_mid;
        bank_inside[b]      = 1'b1;
        bank_side_inside[b] = side_mid_inside;
      end
    end
  end

  // Hold the step's words and columns for its later cycles, as the position
  // stays put through a step
  always_ff @(posedge gclk) begin
    for (int b = 0; b < 4; b++) begin
      mark_word_addr[b] <= bank_word_addr[b];
      mark_side_addr[b] <= bank_side_addr[b];
    end
    mark_inside      <= bank_inside;
    mark_side_inside <= bank_side_inside;
    up_inside_step   <= up_inside;
    down_inside_step <= down_inside;
    side_up_step     <= side_up_inside;
    side_down_step   <= side_down_inside;
    col_up           <= {up_word[5:0], step_byte};
    col_down         <= {down_word[5:0], step_byte};
  end

  // Mark the centre words in the third cycle
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 4; k++) begin
        if (grow_mode) begin
          mark[4*b+k] = bank_keep[b] && mark_inside[b] && window[k]
                        && (weak_or_strong(bank_word[32*b+8*k +: 8]) || (bank_mid[b] && centre[k]));
        end else begin
          mark[4*b+k] = bank_mid[b] && centre[k];
        end
      end
    end
  end

  // Hold the side word marks for the fourth cycle
  always_ff @(posedge gclk) begin
    if (step_mark) begin
      for (int b = 0; b < 4; b++) begin
        if (side_left) begin
          side_mark[b] <= bank_keep[b] && mark_side_inside[b] && weak_or_strong(bank_side[32*b+24 +: 8]);
        end else begin
          side_mark[b] <= bank_keep[b] && mark_side_inside[b] && weak_or_strong(bank_side[32*b +: 8]);
        end
      end
    end
  end

  // Drive both ports of the four banks
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      proc_en1[b]          = (step_read && bank_valid[b])
                             || (stream_on && (stream_candidate ? bank_valid[b] && !(bank_mid[b] && (pos_lead || pos_flush))
                                                                : bank_mid[b]));
      proc_addr1[9*b +: 9] = {bank_high[3*b +: 3], bank_word_addr[b]};
      proc_en0[b]          = 1'b0;
      proc_we0[b]          = 1'b0;
      proc_wmask0[4*b +: 4] = mark[4*b +: 4];
      proc_addr0[9*b +: 9] = {bank_high[3*b +: 3], bank_side_addr[b]};
      proc_wdata0[32*b +: 32] = bank_word[32*b +: 32] | VISITED;
      if (step_read) begin
        proc_en0[b] = bank_valid[b] && (side_left || side_right);
      end else if (step_mark) begin
        proc_en0[b]          = |mark[4*b +: 4];
        proc_we0[b]          = 1'b1;
        proc_addr0[9*b +: 9] = {bank_high[3*b +: 3], mark_word_addr[b]};
      end else if (step_side) begin
        proc_en0[b]           = side_mark[b];
        proc_we0[b]           = 1'b1;
        proc_wmask0[4*b +: 4] = side_left ? 4'b1000 : 4'b0001;
        proc_addr0[9*b +: 9]  = {bank_high[3*b +: 3], mark_side_addr[b]};
        proc_wdata0[32*b +: 32] = bank_side[32*b +: 32] | VISITED;
      end
    end
  end

  // Decode the column within the word one cycle ahead
  always_ff @(posedge gclk) begin
    for (int j = 0; j < 4; j++) begin
      byte_select[j] <= step_byte == 2'(j);
    end
  end

  // Gather the eight neighbours in neighbour order
  assign row_up   = columns(word_up, side_up, byte_select);
  assign row_mid  = columns(word_mid, side_mid, byte_select);
  assign row_down = columns(word_down, side_down, byte_select);
  assign nbr_byte = {row_down, row_mid[23:16], row_mid[7:0], row_up};

  assign centre_strong = row_mid[15:14] == 2'b10;

  // Count a neighbour on line l-1 or l+1 only inside that line's window
  assign nbr_inside[0] = has_up & (side_left ? side_up_step : up_inside_step);
  assign nbr_inside[1] = has_up & up_inside_step;
  assign nbr_inside[2] = has_up & (side_right ? side_up_step : up_inside_step);
  assign nbr_inside[3] = has_left;
  assign nbr_inside[4] = has_right;
  assign nbr_inside[5] = has_down & (side_left ? side_down_step : down_inside_step);
  assign nbr_inside[6] = has_down & down_inside_step;
  assign nbr_inside[7] = has_down & (side_right ? side_down_step : down_inside_step);

  // Start a region or a walk in the cycle after its hit
  assign seed_hit = (state == ST_SEED_SCAN) & hit;
  assign tip_hit  = (state == ST_RIDGE_SCAN) & hit;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      region_start <= 1'b0;
      walk_start   <= 1'b0;
    end else begin
      region_start <= seed_hit & ~cut;
      walk_start   <= tip_hit & ~cut;
    end
  end

  // Region grower
  assign grow_capture = grow_mode & step_mark;
  assign grow_advance = grow_mode & step_last;

  region_grower u_region_grower (
    .clk          (gclk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .region_start (region_start),
    .capture      (grow_capture),
    .advance      (grow_advance),
    .centre_new   (step_fresh),
    .step_line    (step_line),
    .step_col     (step_col),
    .col_up       (col_up),
    .col_down     (col_down),
    .nbr_byte     (nbr_byte),
    .nbr_inside   (nbr_inside),
    .centre_strong (centre_strong),
    .next_valid   (grow_next_valid),
    .next_line    (grow_next_line),
    .next_col     (grow_next_col),
    .overflow     (grow_overflow),
    .busy         (grow_busy),
    .top_line     (grow_top_line),
    .top_shift_up   (strip_shift[grow_top_line][5:0]),
    .top_shift_down (strip_shift[5'(grow_top_line + 5'd1)][5:0]),
    .table_line   (grow_table_line),
    .table_base   (table_base),
    .table_offset (table_offset),
    .table_at     (table_index[4:0]),
    .line_first   (grow_line_first),
    .line_last    (grow_line_last),
    .pixels       (grow_pixels),
    .radial_min   (grow_radial_min),
    .radial_max   (grow_radial_max),
    .depth        (grow_depth),
    .has_strong   (grow_strong),
    .first_low_index  (grow_first_low),
    .first_high_index (grow_first_high),
    .last_low_index   (grow_last_low),
    .last_high_index  (grow_last_high)
  );

  // Crack follower
  assign walk_capture = (state == ST_WALK) & step_mark;
  assign walk_advance = (state == ST_WALK) & step_last;

  crack_follower u_crack_follower (
    .clk            (gclk),
    .walk_start     (walk_start),
    .start_line     (step_line),
    .start_col      (step_col),
    .start_strength (hit_value),
    .start_orient   (hit_orient),
    .crack_min      (crack_min),
    .capture        (walk_capture),
    .advance        (walk_advance),
    .step_line      (step_line),
    .step_col       (step_col),
    .col_up         (col_up),
    .col_down       (col_down),
    .nbr_byte       (nbr_byte),
    .nbr_inside     (nbr_inside),
    .open_first     (open_first),
    .open_last      (open_last),
    .next_valid     (walk_next_valid),
    .next_line      (walk_next_line),
    .next_col       (walk_next_col),
    .tip_line       (walk_tip_line),
    .tip_col        (walk_tip_col),
    .end_line       (walk_end_line),
    .end_col        (walk_end_col),
    .length         (walk_length),
    .strength       (walk_strength),
    .orient         (walk_orient),
    .reach_first    (walk_reach_first),
    .reach_last     (walk_reach_last),
    .first_high     (walk_first_high),
    .last_low       (walk_last_low),
    .last_high      (walk_last_high)
  );

  // Look up the base of every walk pixel, the first one being the tip
  always_ff @(posedge gclk) begin
    if (state == ST_WALK && stepping && step_stage == 2'd2) begin
      end_base <= table_base;
      if (step_fresh) begin
        tip_base <= table_base;
      end
    end
  end

  // Map the hit line to the scan and line of its strip segment in three cycles:
  // count the scan starts above line 0 and up to the hit line, and find the
  // last of them. Regions and walks never leave their segment, so one map
  // serves every line of them.
  always_ff @(posedge gclk) begin
    for (int g = 0; g < 4; g++) begin
      logic [7:0] part;
      logic [3:0] total;
      logic [2:0] high;
      for (int j = 0; j < 8; j++) begin
        part[j] = strip_starts[8*g+j] && (8*g + j != 0) && (5'(8*g + j) <= hit_line);
      end
      total = 4'd0;
      high  = 3'd0;
      for (int j = 0; j < 8; j++) begin
        total = total + 4'(part[j]);
        if (part[j]) begin
          high = 3'(j);
        end
      end
      map_part_count[g] <= total;
      map_part_high[g]  <= high;
      map_part_any[g]   <= |part;
    end
  end

  always_ff @(posedge gclk) begin
    map_count <= 6'(map_part_count[0]) + 6'(map_part_count[1]) + 6'(map_part_count[2]) + 6'(map_part_count[3]);
    map_any   <= |map_part_any;
    if (map_part_any[3]) begin
      map_last <= {2'd3, map_part_high[3]};
    end else if (map_part_any[2]) begin
      map_last <= {2'd2, map_part_high[2]};
    end else if (map_part_any[1]) begin
      map_last <= {2'd1, map_part_high[1]};
    end else begin
      map_last <= {2'd0, map_part_high[0]};
    end
  end

  always_ff @(posedge gclk) begin
    map_scan <= strip_scan + 12'(map_count);
    map_base <= map_any ? 20'd0 - 20'(map_last) : strip_line;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      map_stage <= 4'd0;
    end else begin
      map_stage <= {map_stage[2:0], hit};
    end
  end

  assign map_busy = hit | (|map_stage);

  // Add the strip lines to the base, the low five bits first
  always_ff @(posedge gclk) begin
    first_low    <= {1'b0, map_base[4:0]} + {1'b0, grow_line_first};
    tip_low      <= {1'b0, map_base[4:0]} + {1'b0, walk_tip_line};
    end_low      <= {1'b0, map_base[4:0]} + {1'b0, walk_end_line};
    first_mapped <= {map_base[19:5] + 15'(first_low[5]), first_low[4:0]};
    tip_mapped   <= {map_base[19:5] + 15'(tip_low[5]), tip_low[4:0]};
    end_mapped   <= {map_base[19:5] + 15'(end_low[5]), end_low[4:0]};
  end

  // Format the three records
  always_comb begin
    chip_record          = '0;
    chip_record[63:60]   = REC_CHIP;
    chip_record[59:48]   = map_scan;
    chip_record[47:28]   = first_mapped;
    chip_record[27:22]   = 6'(grow_line_last - grow_line_first) + 6'd1;
    chip_record[21:8]    = grow_pixels;
    chip_record[3]       = reach_last;
    chip_record[2]       = reach_first;
    chip_record[1]       = grow_strong;
    chip_record[0]       = grow_overflow;
    chip_record[127:117] = grow_radial_min;
    chip_record[116:106] = grow_radial_max;
    chip_record[105:96]  = grow_depth[9:0];
    chip_record[95:88]   = grow_first_low;
    chip_record[87:80]   = grow_first_high;
    chip_record[79:72]   = grow_last_low;
    chip_record[71:64]   = grow_last_high;
  end

  // Give a walk's reach on the open lines, the last line's as radial indices
  assign first_reach = walk_first_high - walk_tip_col;
  assign last_base   = strip_base[31];
  assign last_span   = walk_last_high - walk_last_low;

  always_comb begin
    crack_record          = '0;
    crack_record[63:60]   = REC_CRACK;
    crack_record[59:48]   = map_scan;
    crack_record[47:28]   = tip_mapped;
    crack_record[27:17]   = {tip_base, 2'b00} + 11'(walk_tip_col);
    crack_record[16:14]   = walk_strength;
    crack_record[13:11]   = walk_orient;
    crack_record[127:108] = end_mapped;
    crack_record[107:97]  = {end_base, 2'b00} + 11'(walk_end_col);
    crack_record[96:84]   = walk_length[12:0];
    if (walk_reach_first) begin
      crack_record[10:4]  = first_reach[7] ? 7'h7f : first_reach[6:0];
      crack_record[2]     = 1'b1;
    end
    if (walk_reach_last) begin
      crack_record[82:72] = {last_base, 2'b00} + 11'(walk_last_low);
      crack_record[71:64] = last_span;
      crack_record[3]     = 1'b1;
    end
  end

  always_comb begin
    saturated_record        = '0;
    saturated_record[63:60] = REC_SATURATED;
    saturated_record[59:48] = strip_scan;
    saturated_record[47:28] = strip_line;
    saturated_record[27:22] = strip_rows;
    saturated_record[21]    = follower_phase;
    saturated_record[20:16] = raster_line;
  end

  // Hold one record until the builder takes it
  assign load_chip      = ((state == ST_CHIP_SEND) | (chip_done & chip_wanted)) & ~record_valid & ~cut;
  assign load_crack     = (state == ST_CRACK_SEND) & ~map_busy & ~record_valid & ~cut;
  assign load_saturated = (state == ST_CUT) & ~record_valid;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else if (load_chip || load_crack || load_saturated) begin
      record_valid <= 1'b1;
    end else if (strip_rec_ready) begin
      record_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (load_chip) begin
      record_data <= chip_record;
    end else if (load_crack) begin
      record_data <= crack_record;
    end else if (load_saturated) begin
      record_data <= saturated_record;
    end
  end

  assign strip_rec_valid = record_valid;
  assign strip_rec_data  = record_data;

  // Count a cut strip
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else begin
      saturated <= cut;
    end
  end

  // Rows arrive as the classifier computes them
  assert property (@(posedge clk) disable iff (!rst_n)
    !(row_done && (row_base[1:0] != 2'd0 || row_offset >= 13'd1024)));

  // At most one strip waits
  assert property (@(posedge clk) disable iff (!rst_n)
    !(strip_ready && pending && !start_strip));

endmodule
