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
    int           kept_before_lost;
    int           cuts;
    int           scan_ends;
    bit           allow_drops;
    bit           allow_cuts;
    bit           prefix_only;
    int           scan_lines [int];
    int           crack_rows [$];
    bit           scan_ended [int];
    int           after_scan_end;

    // fields of the expected records
    int           chip_parts_first;
    int           chip_parts_last;
    int           chips_weak_only;
    int           cracks_by_lane [4];
    int           crack_orientations [8];
    int           scans_tracked;
    int           scans_untracked;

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
      kept_before_lost = -1;
      cuts = 0;
      scan_ends = 0;
      allow_drops = 0;
      allow_cuts = 0;
      prefix_only = 0;
      scan_lines.delete();
      crack_rows.delete();
      scan_ended.delete();
      after_scan_end = 0;
      chip_parts_first = 0;
      chip_parts_last = 0;
      chips_weak_only = 0;
      for (int i = 0; i < 4; i++)
        cracks_by_lane[i] = 0;
      for (int i = 0; i < 8; i++)
        crack_orientations[i] = 0;
      scans_tracked = 0;
      scans_untracked = 0;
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
        scan_ends++;
      end
      if (record[63:60] == 4'd4)
        allow_cuts = 1;
      count_fields(record);
      push(source, record);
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
      $display("bench: lost record, %0d dropped, %0d kept before it", record[27:12], matched);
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
        end
        4'd2: begin
          cracks_by_lane[record[18:17]]++;
          crack_orientations[record[13:11]]++;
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
        pointer[source]++;
      end
      if (record[63:60] == 4'd2)
        crack_rows.push_back(record_row(record));
      if (record[63:60] == 4'd7)
        scan_ended[int'(record[59:48])] = 1;
      if (source == STRIP && scan_ended.exists(int'(record[59:48])))
        after_scan_end++;
      matched++;
    endfunction

    function void final_check();
      int tail;
      $display("bench: %0d records received, %0d matched, %0d lost, %0d cut off, %0d strips cut",
               received, matched, lost_total, cut_skipped, cuts);
      $display("bench: %0d strip records left after the end record of their scan", after_scan_end);
      $display("bench: expected chip parts %0d open at the top and %0d at the bottom, %0d without a strong pixel",
               chip_parts_first, chip_parts_last, chips_weak_only);
      $display("bench: expected crack tips by radial index mod 4: %0d %0d %0d %0d; by orientation: %0d %0d %0d %0d %0d %0d %0d %0d",
               cracks_by_lane[0], cracks_by_lane[1], cracks_by_lane[2], cracks_by_lane[3], crack_orientations[0],
               crack_orientations[1], crack_orientations[2], crack_orientations[3], crack_orientations[4],
               crack_orientations[5], crack_orientations[6], crack_orientations[7]);
      $display("bench: expected scan ends with a tracked line %0d, without %0d", scans_tracked, scans_untracked);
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
