// Bench log and record checker

package bench_pkg;

  // record sources
  localparam int SEQUENCER = 0;
  localparam int NOTCH     = 1;
  localparam int STRIP     = 2;

  class bench_log;
    static int     errors = 0;
    static string  first_error = "";
    static longint cycle = 0;

    static function void error(string message);
      $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
      if (errors == 0)
        first_error = message;
      errors++;
    endfunction
  endclass

  // Idle window of test=idle, which bound checks can watch
  class idle_window;
    static bit open = 0;
    static int gates = 0;
    static int cycles = 0;
    static int edges = 0;
    static bit reported = 0;
  endclass

  function automatic string record_text(logic [127:0] record);
    return $sformatf("%016h_%016h (type %0d scan %0d line %0d)", record[127:64], record[63:0],
                     record[63:60], record[59:48], record[47:28]);
  endfunction

  function automatic int source_of(logic [3:0] kind);
    case (kind)
      4'd6, 4'd7:       return SEQUENCER;
      4'd3:             return NOTCH;
      4'd1, 4'd2, 4'd4: return STRIP;
      default:          return -1;
    endcase
  endfunction

  // Compares records per source in order. Drops and strip cuts are accepted only
  // where a test allows them, and then must be accounted for exactly.
  class record_checker;
    logic [127:0] sequencer_records [$];
    logic [127:0] notch_records [$];
    logic [127:0] strip_records [$];
    int           pointer [3];
    int           received;
    int           matched;
    int           differed;
    int           skipped;
    int           cut_skipped;
    int           lost_total;
    int           lost_records;
    int           lost_scans [$];
    int           kept_before_lost;
    int           strip_skipped;
    int           strip_since_lost;
    int           strip_lost_to_cut;
    int           cuts;
    int           scan_ends;
    bit           allow_drops;
    bit           allow_cuts;
    bit           prefix_only;
    int           scan_lines [int];
    int           scan_reasons [int];
    int           crack_rows [$];
    bit           scan_ended [int];
    int           after_scan_end;

    // fields of the expected records
    int           chip_parts_first;
    int           chip_parts_last;
    int           chips_weak_only;
    int           chip_ranges_wrapped;
    int           chips_to_line_end;
    int           chips_overflowed;
    int           cracks_by_lane [4];
    int           crack_orientations [8];
    int           scans_tracked;
    int           scans_untracked;
    int           crack_parts_first;
    int           crack_parts_last;
    int           crack_parts_both;
    int           crack_parts_short;
    int           crack_reach_first;
    int           crack_range_last;

    // smallest CRACK_MIN_LENGTH that the case commits, 0 where unknown
    int           crack_min_length;
    int           crack_parts_received;
    int           notches_before_wrong_line;

    // line of expect.hex of each record by source and place, and the cycle of its arrival
    int           expect_line [int];
    longint       arrival [int];
    int           expected_lines;

    function new();
      clear();
    endfunction

    // Keep one named queue per source, because Verilator 5.046 loses push_back
    // on a queue that is reached through a variable array index.
    function void push(int source, logic [127:0] record);
      case (source)
        SEQUENCER: sequencer_records.push_back(record);
        NOTCH:     notch_records.push_back(record);
        default:   strip_records.push_back(record);
      endcase
    endfunction

    function int count(int source);
      case (source)
        SEQUENCER: return sequencer_records.size();
        NOTCH:     return notch_records.size();
        default:   return strip_records.size();
      endcase
    endfunction

    function logic [127:0] item(int source, int index);
      case (source)
        SEQUENCER: return sequencer_records[index];
        NOTCH:     return notch_records[index];
        default:   return strip_records[index];
      endcase
    endfunction

    function void clear();
      sequencer_records.delete();
      notch_records.delete();
      strip_records.delete();
      for (int s = 0; s < 3; s++)
        pointer[s] = 0;
      received = 0;
      matched = 0;
      differed = 0;
      skipped = 0;
      cut_skipped = 0;
      lost_total = 0;
      lost_records = 0;
      lost_scans.delete();
      kept_before_lost = -1;
      strip_skipped = 0;
      strip_since_lost = 0;
      strip_lost_to_cut = -1;
      cuts = 0;
      scan_ends = 0;
      allow_drops = 0;
      allow_cuts = 0;
      prefix_only = 0;
      scan_lines.delete();
      scan_reasons.delete();
      crack_rows.delete();
      scan_ended.delete();
      after_scan_end = 0;
      chip_parts_first = 0;
      chip_parts_last = 0;
      chips_weak_only = 0;
      chip_ranges_wrapped = 0;
      chips_to_line_end = 0;
      chips_overflowed = 0;
      for (int i = 0; i < 4; i++)
        cracks_by_lane[i] = 0;
      for (int i = 0; i < 8; i++)
        crack_orientations[i] = 0;
      scans_tracked = 0;
      scans_untracked = 0;
      crack_parts_first = 0;
      crack_parts_last = 0;
      crack_parts_both = 0;
      crack_parts_short = 0;
      crack_reach_first = 0;
      crack_range_last = 0;
      crack_min_length = 0;
      crack_parts_received = 0;
      notches_before_wrong_line = 0;
      expect_line.delete();
      arrival.delete();
      expected_lines = 0;
    endfunction

    function int total();
      return count(SEQUENCER) + count(NOTCH) + count(STRIP);
    endfunction

    // count the records that were received, cut off or reported lost
    function int accounted();
      return matched + differed + cut_skipped + lost_total;
    endfunction

    function bit complete();
      return accounted() >= total();
    endfunction

    // Place a line in the row stream, which runs on across scans. Its row is its
    // line plus the lines of the earlier scans, taken from their expected scan
    // end records, and -1 when one of them has none.
    function int stream_row(int scan, int line);
      int row;
      row = line;
      for (int s = 0; s < scan; s++) begin
        if (!scan_lines.exists(s))
          return -1;
        row += scan_lines[s];
      end
      return row;
    endfunction

    function int record_row(logic [127:0] record);
      return stream_row(int'(record[59:48]), int'(record[47:28]));
    endfunction

    function void expect_record(logic [127:0] record);
      int source;
      source = source_of(record[63:60]);
      if (source < 0) begin
        bench_log::error($sformatf("expected record of unknown type: %s", record_text(record)));
        return;
      end
      if (record[63:60] == 4'd7) begin
        scan_lines[int'(record[59:48])] = int'(record[47:28]);
        scan_reasons[int'(record[59:48])] = int'(record[27:26]);
        scan_ends++;
      end
      if (record[63:60] == 4'd4)
        allow_cuts = 1;
      count_fields(record);
      expect_line[source * 65536 + count(source)] = expected_lines;
      expected_lines++;
      push(source, record);
    endfunction

    function void note_arrival(int source, int place);
      if (expect_line.exists(source * 65536 + place))
        arrival[expect_line[source * 65536 + place]] = bench_log::cycle;
    endfunction

    // A cut strip sends a prefix of the model's list for it, then its saturated
    // record, whose phase and line reached (bits 21:16) depend on timing.
    function void check_cut(logic [127:0] record);
      int found;
      int first_row;
      int rows;
      int row;
      bit chip_skipped;
      logic [127:0] expected;
      if (!allow_cuts) begin
        bench_log::error($sformatf("saturated strip where none is expected: %s", record_text(record)));
        return;
      end
      found = -1;
      for (int i = pointer[STRIP]; i < count(STRIP); i++)
        if (item(STRIP, i)[63:60] == 4'd4) begin
          found = i;
          break;
        end
      if (found < 0) begin
        bench_log::error($sformatf("saturated record for a strip that the model finishes: %s", record_text(record)));
        return;
      end
      expected = item(STRIP, found);
      if ((expected & ~(128'h3F << 16)) != (record & ~(128'h3F << 16)))
        bench_log::error($sformatf("saturated record %s differs from the expected %s", record_text(record),
                                   record_text(expected)));
      rows = int'(record[27:22]);
      if (int'(record[20:16]) >= rows)
        bench_log::error($sformatf("saturated record reached line %0d of %0d rows", record[20:16], rows));
      first_row = record_row(record);
      if (first_row < 0) begin
        bench_log::error($sformatf("saturated record in a scan after one with no scan end record: %s",
                                   record_text(record)));
        return;
      end

      // skip what the cut strip did not send
      chip_skipped = 0;
      for (int i = pointer[STRIP]; i < found; i++) begin
        row = record_row(item(STRIP, i));
        if (row < first_row || row >= first_row + rows)
          bench_log::error($sformatf("record of another strip missing before the cut: %s",
                                     record_text(item(STRIP, i))));
        if (item(STRIP, i)[63:60] == 4'd1)
          chip_skipped = 1;
        cut_skipped++;
      end
      pointer[STRIP] = found + 1;
      matched++;
      if (lost_records > 0)
        strip_lost_to_cut = strip_since_lost;
      if (record[21] == 1'b1 && chip_skipped)
        bench_log::error($sformatf("cut in the crack follower with chip records unsent: %s", record_text(record)));
      if (record[21] == 1'b0)
        foreach (crack_rows[i])
          if (crack_rows[i] >= first_row && crack_rows[i] < first_row + rows)
            bench_log::error($sformatf("cut in the grower after crack records of its strip: %s", record_text(record)));
      cuts++;
      $display("bench: strip cut: %s, %0d rows from stream row %0d, phase %0d, line %0d", record_text(record), rows,
               first_row, record[21], record[20:16]);
    endfunction

    function void check_lost(logic [127:0] record);
      if (!allow_drops) begin
        bench_log::error($sformatf("lost record where no drop is expected: %s", record_text(record)));
        return;
      end
      if (record[27:12] == 0)
        bench_log::error($sformatf("lost record with a count of 0: %s", record_text(record)));
      if (record[47:28] != 0 || record[11:0] != 0 || record[127:64] != 0)
        bench_log::error($sformatf("lost record with fields outside its own: %s", record_text(record)));
      if (lost_records == 0)
        kept_before_lost = matched;
      lost_total += int'(record[27:12]);
      lost_records++;
      lost_scans.push_back(int'(record[59:48]));
      strip_since_lost = 0;
      $display("bench: lost record of scan %0d, %0d dropped, %0d kept before it", record[59:48], record[27:12],
               matched);
    endfunction

    // tally the fields that only some cases reach
    function void count_fields(logic [127:0] record);
      case (record[63:60])
        4'd1: begin
          if (record[2])
            chip_parts_first++;
          if (record[3])
            chip_parts_last++;
          if (!record[1])
            chips_weak_only++;
          if (record[95:88] < record[124:117] || record[87:80] < record[124:117]
              || record[79:72] < record[124:117] || record[71:64] < record[124:117])
            chip_ranges_wrapped++;
          if (record[0] && record[116:106] == 11'd2047)
            chips_to_line_end++;
          if (record[0])
            chips_overflowed++;
        end
        4'd2: begin
          cracks_by_lane[record[18:17]]++;
          crack_orientations[record[13:11]]++;
          if (record[2])
            crack_parts_first++;
          if (record[3])
            crack_parts_last++;
          if (record[3] && record[2])
            crack_parts_both++;
          if (record[3:2] != 2'b00 && int'(record[96:84]) < crack_min_length)
            crack_parts_short++;
          if (record[10:4] != 0)
            crack_reach_first++;
          if (record[71:64] != 0)
            crack_range_last++;
        end
        4'd7: begin
          if (record[127:108] == 20'hFFFFF)
            scans_untracked++;
          else
            scans_tracked++;
        end
        default: ;
      endcase
    endfunction

    // A walk shorter than CRACK_MIN_LENGTH is sent only as a part at an open
    // line, and the reach fields of a clear bit stay 0.
    function void check_crack(logic [127:0] record);
      if (record[1:0] != 2'b00 || record[83] != 1'b0)
        bench_log::error($sformatf("crack record with bits set outside its fields: %s", record_text(record)));
      if (!record[2] && record[10:4] != 0)
        bench_log::error($sformatf("crack record with a first-line reach but no bit 0.2: %s", record_text(record)));
      if (!record[3] && record[82:64] != 0)
        bench_log::error($sformatf("crack record with a last-line range but no bit 0.3: %s", record_text(record)));
      if (record[3:2] == 2'b00 && int'(record[96:84]) < crack_min_length)
        bench_log::error($sformatf("crack record of %0d pixels, below CRACK_MIN_LENGTH %0d, at no open line: %s",
                                   record[96:84], crack_min_length, record_text(record)));
      if (record[3:2] != 2'b00)
        crack_parts_received++;
    endfunction

    function void check(logic [127:0] record);
      int source;
      int found;
      received++;
      source = source_of(record[63:60]);
      if (record[63:60] == 4'd5) begin
        check_lost(record);
        return;
      end
      if (source < 0) begin
        bench_log::error($sformatf("record of unknown type: %s", record_text(record)));
        return;
      end
      if (record[63:60] == 4'd4) begin
        check_cut(record);
        return;
      end
      if (record[63:60] == 4'd2)
        check_crack(record);

      // match in order, skipping dropped records where drops are allowed
      if (allow_drops) begin
        found = -1;
        for (int i = pointer[source]; i < count(source); i++)
          if (item(source, i) == record) begin
            found = i;
            break;
          end
        if (found < 0) begin
          bench_log::error($sformatf("record not expected in this order: %s", record_text(record)));
          return;
        end
        skipped += found - pointer[source];
        if (source == STRIP)
          strip_skipped += found - pointer[source];
        note_arrival(source, found);
        pointer[source] = found + 1;
      end else begin
        if (pointer[source] >= count(source)) begin
          bench_log::error($sformatf("extra record: %s", record_text(record)));
          return;
        end
        if (item(source, pointer[source]) != record) begin
          bench_log::error($sformatf("record %0d of source %0d differs: got %s expected %s", pointer[source],
                                     source, record_text(record), record_text(item(source, pointer[source]))));
          pointer[source]++;
          differed++;
          return;
        end
        note_arrival(source, pointer[source]);
        pointer[source]++;
      end
      if (record[63:60] == 4'd2)
        crack_rows.push_back(record_row(record));
      if (record[63:60] == 4'd3)
        note_notch(record);
      if (record[63:60] == 4'd7)
        scan_ended[int'(record[59:48])] = 1;
      if (source == STRIP && scan_ended.exists(int'(record[59:48])))
        after_scan_end++;
      if (source == STRIP)
        strip_since_lost++;
      matched++;
    endfunction

    // count notch runs that the last good line of a scan ended by a wrong length ends
    function void note_notch(logic [127:0] record);
      int scan;
      scan = int'(record[59:48]);
      if (scan_reasons.exists(scan) && scan_reasons[scan] == 3
          && int'(record[47:28]) + int'(record[27:18]) + 1 == scan_lines[scan])
        notches_before_wrong_line++;
    endfunction

    function void final_check();
      int tail;
      $display("bench: %0d records received, %0d matched, %0d lost, %0d cut off, %0d strips cut",
               received, matched, lost_total, cut_skipped, cuts);
      $display("bench: %0d strip records left after the end record of their scan", after_scan_end);
      $display("bench: expected chip parts %0d open at the top and %0d at the bottom, %0d without a strong pixel",
               chip_parts_first, chip_parts_last, chips_weak_only);
      $display("bench: expected chip parts %0d with a range field below the low byte of the smallest radial index",
               chip_ranges_wrapped);
      $display("bench: expected chips %0d with a search and a pixel at radial index 2047", chips_to_line_end);
      $display("bench: expected chips %0d with a skipped push and a search", chips_overflowed);
      $display("bench: expected crack tips by radial index mod 4: %0d %0d %0d %0d; by orientation: %0d %0d %0d %0d %0d %0d %0d %0d",
               cracks_by_lane[0], cracks_by_lane[1], cracks_by_lane[2], cracks_by_lane[3], crack_orientations[0],
               crack_orientations[1], crack_orientations[2], crack_orientations[3], crack_orientations[4],
               crack_orientations[5], crack_orientations[6], crack_orientations[7]);
      $display("bench: expected scan ends with a tracked line %0d, without %0d", scans_tracked, scans_untracked);
      $display("bench: expected crack parts %0d open at the top and %0d at the bottom, %0d both, %0d below %0d pixels",
               crack_parts_first, crack_parts_last, crack_parts_both, crack_parts_short, crack_min_length);
      $display("bench: expected crack parts %0d with a first-line reach, %0d with a last-line range", crack_reach_first,
               crack_range_last);
      $display("bench: %0d crack parts received", crack_parts_received);
      $display("bench: %0d notch records of a run ended by the last line before a wrong-length line",
               notches_before_wrong_line);
      if (prefix_only)
        return;
      tail = 0;
      for (int s = 0; s < 3; s++)
        tail += count(s) - pointer[s];
      if (allow_drops) begin
        if (lost_total != skipped + tail)
          bench_log::error($sformatf("lost records count %0d, but %0d records are missing", lost_total,
                                     skipped + tail));
      end else begin
        for (int s = 0; s < 3; s++)
          if (pointer[s] < count(s))
            bench_log::error($sformatf("%0d records of source %0d missing, first %s",
                                       count(s) - pointer[s], s, record_text(item(s, pointer[s]))));
      end
    endfunction
  endclass

endpackage
