`timescale 1ns / 1ps

package iwc_model_pkg;

  // RANDOM NUMBERS

  class iwc_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 1;
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      if (high <= low)
        return low;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int per_mille);
      return (next() % 1000) < per_mille;
    endfunction

    function bit [511:0] line_data();
      bit [511:0] data;
      for (int i = 0; i < 16; i++)
        data[32*i +: 32] = next();
      return data;
    endfunction

    function bit [63:0] byte_enables();
      bit [63:0] be;
      int first;
      int last;
      case (range(0, 3))
        0: be = {next(), next()};
        1: begin
          first = range(0, 63);
          last = range(first, 63);
          be = 0;
          for (int b = first; b <= last; b++)
            be[b] = 1'b1;
        end
        2: be = 64'hff << (8 * range(0, 7));
        default: be = {next(), next()} & {next(), next()};
      endcase
      if (be == 0)
        be = 64'h1;
      return be;
    endfunction
  endclass

  // ADDRESS MAP

  function automatic bit [2:0] slice_of(bit [39:0] line);
    bit [40:0] wide;
    bit [2:0] fold;
    wide = {1'b0, line};
    fold = 0;
    for (int g = 0; g < 11; g++)
      fold ^= wide[8 + 3*g +: 3];
    return line[2:0] ^ fold;
  endfunction

  function automatic bit [4:0] set_of(bit [39:0] line);
    return line[7:3];
  endfunction

  // Another line of the same slice and set, numbered by index (index 0 is line itself).
  function automatic bit [39:0] set_neighbour(bit [39:0] line, int index);
    bit [39:0] other;
    other = line;
    other[39:8] = line[39:8] + 32'(index);
    other[2:0] = line[2:0] ^ slice_of(other) ^ slice_of(line);
    return other;
  endfunction

  function automatic bit [511:0] expand(bit [63:0] be);
    bit [511:0] mask;
    for (int b = 0; b < 64; b++)
      mask[8*b +: 8] = {8{be[b]}};
    return mask;
  endfunction

  // TRANSACTIONS

  typedef struct {
    int         id;
    int         stream;
    bit [39:0]  line;
    bit         marker;
    bit [511:0] data;
    bit [63:0]  be;
    bit [3:0]   classes;
    bit         flip;
    longint     accepted;
  } write_t;

  typedef struct {
    longint   at;
    longint   settle;
    bit [1:0] cls;
  } class_change_t;

  localparam int REG_WAY_MASK     = 8'h00;
  localparam int REG_CLAIM_LIMIT  = 8'h04;
  localparam int REG_CLASS_MAP_LO = 8'h08;
  localparam int REG_CLASS_MAP_HI = 8'h09;
  localparam int REG_PARITY       = 8'h0a;
  localparam int REG_STATUS       = 8'h10;
  localparam int REG_MISALIGNED   = 8'h11;
  localparam int REG_NO_CREDIT    = 8'h12;
  localparam int REG_EXTRA_CREDIT = 8'h13;
  localparam int REG_STRAY_GRANT  = 8'h14;

  localparam int POISON_CLEAN = 0;
  localparam int POISON_BAD   = 1;
  localparam int POISON_OPEN  = 2;

  // MODEL

  class iwc_model;
    int errors;
    int max_reports = 40;
    bit strict_whole;
    longint now;
    longint settle_cycles = 110;
    longint ring_reset_settle_cycles = 220;

    // uncommitted writes in arrival order
    write_t pending[$];
    int marker_tokens;
    int next_id;

    // LLC image as predicted
    bit [511:0] llc_data [bit [39:0]];
    bit [63:0]  llc_mask [bit [39:0]];
    bit         whole_known [bit [39:0]];
    bit [39:0]  recalled [$];
    int         poison_state [bit [39:0]];

    // ring registers and class history
    bit [15:0] way_mask [4];
    bit [15:0] claim_limit [4];
    bit [15:0] class_map_lo;
    bit [15:0] class_map_hi;
    bit [31:0] tracked_map;
    class_change_t class_history [16][$];

    // expected error status and counts
    int exp_misaligned;
    int exp_no_credit;
    int exp_extra_credit;
    int exp_stray_grant;
    bit exp_mask_zero;
    bit exp_limit_zero;
    bit [7:0] exp_parity;

    // statistics
    longint accepted_count;
    longint pushed_count;
    longint marker_count;
    longint lost_count;

    function new();
      ring_defaults();
      for (int s = 0; s < 16; s++)
        class_history[s].push_back('{at: -1000000, settle: 0, cls: 2'd0});
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= max_reports)
        $display("BENCH FAIL at cycle %0d: %s", now, message);
      else if (errors == max_reports + 1)
        $display("BENCH FAIL further reports suppressed");
    endfunction

    // RING REGISTERS

    function void ring_defaults();
      for (int c = 0; c < 4; c++) begin
        way_mask[c] = 16'h00ff;
        claim_limit[c] = 16'h0008;
      end
      class_map_lo = 0;
      class_map_hi = 0;
    endfunction

    function void class_change(int stream, bit [1:0] cls, longint at, longint settle);
      class_history[stream].push_back('{at: at, settle: settle, cls: cls});
      while (class_history[stream].size() > 2 &&
             class_history[stream][1].at + class_history[stream][1].settle < at - 2 * ring_reset_settle_cycles)
        void'(class_history[stream].pop_front());
      foreach (pending[i])
        if (pending[i].stream == stream)
          pending[i].classes[cls] = 1'b1;
    endfunction

    // Classes that a write accepted at cycle at may carry: every map value that had not surely landed by then.
    function bit [3:0] class_options(int stream, longint at);
      bit [3:0] options;
      options = 0;
      for (int i = class_history[stream].size() - 1; i >= 0; i--) begin
        options[class_history[stream][i].cls] = 1'b1;
        if (class_history[stream][i].at + class_history[stream][i].settle <= at)
          break;
      end
      return options;
    endfunction

    function void track_classes(longint at, longint settle);
      bit [31:0] map;
      map = {class_map_hi, class_map_lo};
      for (int s = 0; s < 16; s++)
        if (map[2*s +: 2] != tracked_map[2*s +: 2])
          class_change(s, map[2*s +: 2], at, settle);
      tracked_map = map;
    endfunction

    function void ring_write(bit [7:0] address, bit [15:0] data, longint at);
      case (address)
        8'h00, 8'h01, 8'h02, 8'h03: begin
          way_mask[address[1:0]] = data;
          if (data[7:0] == 0)
            exp_mask_zero = 1;
        end
        8'h04, 8'h05, 8'h06, 8'h07: begin
          claim_limit[address[1:0]] = data;
          if (data[3:0] == 0)
            exp_limit_zero = 1;
        end
        REG_CLASS_MAP_LO: class_map_lo = data;
        REG_CLASS_MAP_HI: class_map_hi = data;
        default: ;
      endcase
      track_classes(at, settle_cycles);
    endfunction

    // The ring registers return to their defaults at once, and the mesh copy follows after the release.
    function void ring_reset_begin();
      ring_defaults();
    endfunction

    function void ring_reset_end(longint at);
      track_classes(at, ring_reset_settle_cycles);
    endfunction

    // Value that a ring read must return. exact is low where the value depends on timing.
    function bit [15:0] ring_expected(bit [7:0] address, output bit exact);
      exact = 1;
      case (address)
        8'h00, 8'h01, 8'h02, 8'h03: return way_mask[address[1:0]];
        8'h04, 8'h05, 8'h06, 8'h07: return claim_limit[address[1:0]];
        REG_CLASS_MAP_LO: return class_map_lo;
        REG_CLASS_MAP_HI: return class_map_hi;
        REG_PARITY: begin
          exact = 0;
          return 0;
        end
        REG_STATUS: begin
          exact = 0;
          return status();
        end
        REG_MISALIGNED: begin
          exact = 0;
          return exp_misaligned[15:0];
        end
        REG_NO_CREDIT: begin
          exact = 0;
          return exp_no_credit[15:0];
        end
        REG_EXTRA_CREDIT: begin
          exact = 0;
          return exp_extra_credit[15:0];
        end
        REG_STRAY_GRANT: begin
          exact = 0;
          return exp_stray_grant[15:0];
        end
        default: return 0;
      endcase
    endfunction

    function bit [15:0] status();
      return {exp_parity, 2'b00, exp_limit_zero, exp_mask_zero, exp_stray_grant != 0, exp_extra_credit != 0,
              exp_no_credit != 0, exp_misaligned != 0};
    endfunction

    function int saturate(int counter);
      return counter < 16'hffff ? counter + 1 : counter;
    endfunction

    function void extra_credit();
      exp_extra_credit = saturate(exp_extra_credit);
    endfunction

    function void stray_grant();
      exp_stray_grant = saturate(exp_stray_grant);
    endfunction

    // INBOUND WRITES

    function void accept(int stream, bit [45:0] address, bit [511:0] data, bit [63:0] be, longint at);
      write_t w;
      w.id = next_id++;
      w.stream = stream;
      w.line = address[45:6];
      w.marker = (be == 0) || (address[5:0] != 0);
      w.data = data;
      w.be = be;
      w.classes = class_options(stream, at);
      w.flip = 0;
      w.accepted = at;
      if (address[5:0] != 0)
        exp_misaligned = saturate(exp_misaligned);
      pending.push_back(w);
      accepted_count++;
    endfunction

    function void no_credit_write();
      exp_no_credit = saturate(exp_no_credit);
    endfunction

    function int pending_count();
      return pending.size();
    endfunction

    // An uncommitted write with enables to the line
    function bit has_write(bit [39:0] line);
      foreach (pending[i])
        if (!pending[i].marker && pending[i].line == line)
          return 1;
      return 0;
    endfunction

    // The next data write of the slice takes the parity flip; the caller sends that write next.
    function void flip_on_write(bit [39:0] line);
      for (int i = pending.size() - 1; i >= 0; i--)
        if (pending[i].line == line && !pending[i].marker) begin
          pending[i].flip = 1;
          return;
        end
      fail($sformatf("no write to line %h to carry the parity flip", line));
    endfunction

    // COMMITS

    function void commit_marker();
      marker_tokens++;
      resolve_markers();
      if (marker_tokens > marker_heads())
        fail($sformatf("credit returned with no write-update and no marker ready to commit (%0d unmatched)",
                       marker_tokens));
    endfunction

    // Markers that lead their stream's uncommitted writes, the only ones that can commit now.
    function int marker_heads();
      int heads;
      bit blocked [16];
      heads = 0;
      foreach (pending[i]) begin
        if (pending[i].marker && !blocked[pending[i].stream])
          heads++;
        else
          blocked[pending[i].stream] = 1;
      end
      return heads;
    endfunction

    // Markers of different streams commit alike, so a marker commit is assigned to a stream once only one
    // stream can own it, or once every leading marker has committed.
    function void resolve_markers();
      int stream;
      int streams;
      bit seen [16];
      while (marker_tokens > 0) begin
        if (marker_tokens == marker_heads()) begin
          retire_leading_markers();
          return;
        end
        streams = 0;
        stream = -1;
        foreach (seen[s])
          seen[s] = 0;
        foreach (pending[i]) begin
          if (!seen[pending[i].stream]) begin
            seen[pending[i].stream] = 1;
            if (pending[i].marker) begin
              streams++;
              stream = pending[i].stream;
            end
          end
        end
        if (streams != 1)
          return;
        foreach (pending[i])
          if (pending[i].stream == stream) begin
            pending.delete(i);
            break;
          end
        marker_tokens--;
        marker_count++;
      end
    endfunction

    function void retire_leading_markers();
      bit blocked [16];
      write_t kept[$];
      foreach (pending[i]) begin
        if (pending[i].marker && !blocked[pending[i].stream]) begin
          marker_tokens--;
          marker_count++;
        end else begin
          blocked[pending[i].stream] = 1;
          kept.push_back(pending[i]);
        end
      end
      pending = kept;
    endfunction

    function void commit_push(bit [39:0] line, bit [511:0] data, bit [63:0] be, bit [1:0] cls, bit poison);
      int index;
      int ahead;
      int order_error;
      write_t w;
      bit [511:0] old_data;
      bit [63:0] old_mask;
      bit [511:0] expected;
      bit [511:0] push_mask;
      bit [511:0] write_mask;
      int state_before;
      int state_after;

      index = -1;
      foreach (pending[i])
        if (!pending[i].marker && pending[i].line == line) begin
          index = i;
          break;
        end
      if (index < 0) begin
        fail($sformatf("write-update of line %h matches no uncommitted write", line));
        return;
      end

      old_data = llc_data.exists(line) ? llc_data[line] : '0;
      old_mask = llc_mask.exists(line) ? llc_mask[line] : '0;

      // same-line order
      w = pending[index];
      if (!push_matches(w, data, be, old_data)) begin
        for (int i = index + 1; i < pending.size(); i++)
          if (!pending[i].marker && pending[i].line == line && push_matches(pending[i], data, be, old_data)) begin
            fail($sformatf("line %h: write %0d committed before the older write %0d to the same line",
                           line, pending[i].id, w.id));
            index = i;
            w = pending[i];
            break;
          end
      end

      // stream order
      ahead = 0;
      order_error = 0;
      for (int i = 0; i < index; i++)
        if (pending[i].stream == w.stream) begin
          if (pending[i].marker)
            ahead++;
          else if (order_error == 0) begin
            order_error = 1;
            fail($sformatf("stream %0d: write %0d (line %h) committed before the older write %0d (line %h)",
                           w.stream, w.id, w.line, pending[i].id, pending[i].line));
          end
        end
      if (ahead > marker_tokens)
        fail($sformatf("stream %0d: write %0d committed before %0d older markers of its stream",
                       w.stream, w.id, ahead - marker_tokens));

      // enables and data
      if (be != w.be && be != '1)
        fail($sformatf("line %h: wu_be %h is neither the write's enables %h nor a whole line", line, be, w.be));
      if (be == '1 && w.be != '1 && was_recalled(line))
        fail($sformatf("line %h write %0d: whole-line push after the line was recalled and before a full-line write",
                       line, w.id));
      if (w.be == '1)
        forget_recall(line);
      if (strict_whole && whole_known.exists(line) && be != '1)
        fail($sformatf("line %h: partial push %h from a line that a full-line write had made whole", line, be));
      push_mask = expand(be);
      write_mask = expand(w.be);
      expected = (w.data & write_mask) | (old_data & ~write_mask);
      if ((push_mask & ~expand(w.be | old_mask)) != 0)
        fail($sformatf("line %h: whole-line push includes bytes that no write has written (%h)",
                       line, be & ~(w.be | old_mask)));
      else if (((data ^ expected) & push_mask) != 0)
        fail($sformatf("line %h write %0d: data differs from the overlay in bytes %h", line, w.id,
                       byte_diff(data, expected, be)));

      if (!w.classes[cls])
        fail($sformatf("line %h write %0d stream %0d: wu_class %0d, expected one of %b", line, w.id, w.stream, cls,
                       w.classes));

      // poison
      state_before = poison_state.exists(line) ? poison_state[line] : POISON_CLEAN;
      if (w.flip)
        state_after = POISON_BAD;
      else if (w.be[0])
        state_after = POISON_CLEAN;
      else
        state_after = state_before;
      if (state_after == POISON_CLEAN && poison)
        fail($sformatf("line %h write %0d: wu_poison set on a line with good parity", line, w.id));
      else if (state_after == POISON_BAD && be[0] && !poison)
        fail($sformatf("line %h write %0d: wu_poison low on a line whose byte 0 parity was flipped", line, w.id));
      if (poison)
        exp_parity[slice_of(line)] = 1;
      if (state_after == POISON_CLEAN)
        poison_state.delete(line);
      else
        poison_state[line] = state_after;

      // LLC image
      llc_data[line] = (data & push_mask) | (old_data & ~push_mask);
      llc_mask[line] = old_mask | be;
      if (be == '1)
        whole_known[line] = 1;

      // retire
      for (int k = 0; k < ahead && marker_tokens > 0; k++) begin
        foreach (pending[i])
          if (pending[i].stream == w.stream) begin
            pending.delete(i);
            break;
          end
        marker_tokens--;
        marker_count++;
        index--;
      end
      foreach (pending[i])
        if (pending[i].id == w.id) begin
          pending.delete(i);
          break;
        end
      pushed_count++;
      resolve_markers();
    endfunction

    function bit was_recalled(bit [39:0] line);
      foreach (recalled[i])
        if (recalled[i] == line)
          return 1;
      return 0;
    endfunction

    function void forget_recall(bit [39:0] line);
      for (int i = recalled.size() - 1; i >= 0; i--)
        if (recalled[i] == line)
          recalled.delete(i);
    endfunction

    function bit push_matches(write_t w, bit [511:0] data, bit [63:0] be, bit [511:0] old_data);
      bit [511:0] write_mask;
      bit [511:0] expected;
      if (be != w.be && be != '1)
        return 0;
      write_mask = expand(w.be);
      expected = (w.data & write_mask) | (old_data & ~write_mask);
      return ((data ^ expected) & expand(be)) == 0;
    endfunction

    function bit [63:0] byte_diff(bit [511:0] a, bit [511:0] b, bit [63:0] be);
      bit [63:0] diff;
      for (int i = 0; i < 64; i++)
        diff[i] = be[i] && (a[8*i +: 8] != b[8*i +: 8]);
      return diff;
    endfunction

    // RECALLS AND RESETS

    // A recall of an owned line leaves at most the bytes of one withdrawn write, so the line stays partial
    // until a full-line write.
    function void recall_done(bit [39:0] line, bit owned);
      whole_known.delete(line);
      if (owned)
        recalled.push_back(line);
      if (poison_state.exists(line))
        poison_state[line] = POISON_OPEN;
    endfunction

    function void mesh_reset();
      lost_count += pending.size();
      pending.delete();
      marker_tokens = 0;
      whole_known.delete();
      recalled.delete();
      poison_state.delete();
      exp_misaligned = 0;
      exp_no_credit = 0;
      exp_extra_credit = 0;
      exp_stray_grant = 0;
      exp_parity = 0;
      exp_mask_zero = 0;
      exp_limit_zero = 0;
    endfunction

    // The mesh reloads the whole image before its first credit, so writes after a mesh reset see the ring values exactly.
    function void mesh_release(longint at);
      bit [31:0] map;
      map = {class_map_hi, class_map_lo};
      for (int s = 0; s < 16; s++)
        class_change(s, map[2*s +: 2], at, 0);
      tracked_map = map;
      exp_mask_zero = 0;
      exp_limit_zero = 0;
      for (int c = 0; c < 4; c++) begin
        if (way_mask[c][7:0] == 0)
          exp_mask_zero = 1;
        if (claim_limit[c][3:0] == 0)
          exp_limit_zero = 1;
      end
    endfunction

    // FINAL CHECK

    function void check_drained(string where);
      if (pending.size() != 0) begin
        fail($sformatf("%s: %0d writes never committed, oldest %0d (stream %0d, line %h, marker %0d, accepted at cycle %0d)",
                       where, pending.size(), pending[0].id, pending[0].stream, pending[0].line, pending[0].marker,
                       pending[0].accepted));
      end
      if (marker_tokens != 0)
        fail($sformatf("%s: %0d marker commits left unmatched", where, marker_tokens));

      // Writes that the block has lost are dropped here, so that one fault is reported once.
      lost_count += pending.size();
      pending.delete();
      marker_tokens = 0;
    endfunction
  endclass

endpackage
