// ============================================================================
// te_tb_pkg.sv : Program model and scoreboard of the testbench
// ============================================================================

package te_tb_pkg;

  import te_pkg::*;
  import te_model_pkg::*;

  // --------------------------------------------------------------------------
  // Reset lengths
  // --------------------------------------------------------------------------
  // core_rst_n lasts at least the pipeline's 32 core_clk cycles and 20 ns,
  // the four hclk cycles in which the cleared STATUS bits cross into hclk
  // (block specification, section 3.2)
  localparam int  CORE_RESET_PIPELINE = 32;
  localparam real CORE_RESET_NS       = 20.0;

  function automatic int core_reset_minimum(real period_ns);
    int cycles = $rtoi($ceil(CORE_RESET_NS / period_ns));
    return (cycles > CORE_RESET_PIPELINE) ? cycles : CORE_RESET_PIPELINE;
  endfunction

  // Longest bundle with a periodic SYNC: ALIGN, SYNC, a BLOCK with its size
  // mask, two TARGETs of 9 bytes and EXCEPTION
  localparam int LONGEST_SYNC_BUNDLE = ALIGN_BYTES + SYNC_BYTES + 4 + 2 * 9 + 2;

  // --------------------------------------------------------------------------
  // Program model
  // --------------------------------------------------------------------------
  typedef enum int {
    PROGRAM_RANDOM,     // knobs below
    PROGRAM_LOOP,       // eight lanes, a short loop, about 3.5 bytes a bundle
    PROGRAM_SIXTEEN,    // eight lanes, exactly 16 bytes a bundle
    PROGRAM_TWO_FAR,    // two indirect branches to unrelated 64-bit targets
    PROGRAM_TRICKLE,    // one 3-byte bundle every six cycles
    PROGRAM_TWO_REGIONS // direct branch away, indirect branch back
  } program_mode_t;

  class te_program;
    te_random      rng;
    program_mode_t mode = PROGRAM_RANDOM;

    // Knobs, in parts per thousand
    int        lanes_min          = 1;
    int        lanes_max          = 8;
    int        idle_permille      = 100;
    int        branch_permille    = 100;
    int        far_permille       = 200;
    int        exception_permille = 20;
    int        context_permille   = 30;
    int        restart_permille   = 5;
    int        empty_restart_permille = 300;
    int        isa_permille       = 400;
    int        junk_permille      = 20;
    int        error_permille     = 0;
    int        burst_permille     = 0;
    int        burst_length       = 3;
    bit [3:0]  el_mask            = 4'hF;
    bit [63:0] region_low         = 64'h0000_4000_1234_0000;
    bit [63:0] region_size        = 64'h0000_0000_0001_0000;

    // State
    bit        need_restart = 1'b1;
    bit [63:0] pc;
    bit [63:0] reference;
    bit [63:0] loop_head;
    int        step_count;
    int        burst_left;
    bit [15:0] vmid;
    bit [15:0] asid;
    bit [1:0]  el;
    bit [1:0]  ss;
    bit        isa;

    function new(te_random source);
      rng = source;
      new_context();
      pc        = region_low;
      loop_head = region_low;
    endfunction

    function void new_context();
      int tries = 0;
      vmid = rng.chance(50) ? 16'h0000 : 16'(rng.next64());
      asid = rng.chance(50) ? 16'h0000 : 16'(rng.next64());
      do begin
        el = 2'(rng.below(4));
        tries++;
      end while (!el_mask[el] && tries < 64);
      ss  = 2'(rng.below(4));
      isa = rng.chance(isa_permille);
    endfunction

    function bit [63:0] align_address(bit [63:0] address);
      return isa ? {address[63:1], 1'b0} : {address[63:2], 2'b00};
    endfunction

    function bit [63:0] region_address();
      return align_address(region_low + (rng.next64() % region_size));
    endfunction

    function bit [63:0] branch_target(bit unrelated);
      if (unrelated)
        return align_address(rng.next64());
      return region_address();
    endfunction

    function retire_t idle_bundle();
      retire_t r;
      r = '0;
      r.branch_class = 16'(rng.next64());
      r.taken        = 8'(rng.next64());
      r.excode       = 48'(rng.next64());
      r.size         = 8'(rng.next64());
      r.target0      = rng.next64();
      r.target1      = rng.next64();
      r.vmid         = vmid;
      r.asid         = asid;
      r.el           = el;
      r.ss           = ss;
      r.isa          = isa;
      return r;
    endfunction

    // Random lanes after the valid prefix and behind an exception
    function void fill_junk(ref retire_t r, input int first_lane);
      for (int i = first_lane; i < LANES; i++) begin
        r.size[i]             = rng.below(2);
        r.branch_class[2*i +: 2] = 2'(rng.below(4));
        r.taken[i]            = rng.below(2);
        r.excode[6*i +: 6]    = rng.chance(300) ? 6'(rng.range(1, 63)) : 6'd0;
      end
    endfunction

    function retire_t next();
      step_count++;
      case (mode)
        PROGRAM_LOOP:        return next_loop();
        PROGRAM_SIXTEEN:     return next_sixteen();
        PROGRAM_TWO_FAR:     return next_two_far();
        PROGRAM_TRICKLE:     return next_trickle();
        PROGRAM_TWO_REGIONS: return next_two_regions();
        default:             return next_random();
      endcase
    endfunction

    // Restart bundle with one lane at most discontinuous
    function retire_t restart_bundle(int lanes);
      retire_t r = idle_bundle();
      r.restart = 1'b1;
      r.target0 = region_address();
      pc = r.target0;
      for (int i = 0; i < lanes; i++) begin
        r.valid[i]             = 1'b1;
        r.size[i]              = isa ? rng.below(2) : 1'b1;
        r.branch_class[2*i +: 2] = 2'b00;
        r.taken[i]             = 1'b0;
        r.excode[6*i +: 6]     = 6'd0;
        pc += r.size[i] ? 4 : 2;
      end
      if (lanes > 0) begin
        int lane = rng.below(lanes);
        bit [63:0] address = r.target0;
        for (int i = 0; i < lane; i++)
          address += r.size[i] ? 4 : 2;
        if (rng.chance(500)) begin
          r.branch_class[2*lane +: 2] = 2'(rng.range(1, 3));
          r.taken[lane] = 1'b1;
          r.target1     = region_address();
          pc = r.target1;
          for (int i = lane + 1; i < lanes; i++)
            pc += r.size[i] ? 4 : 2;
        end
      end
      need_restart = 1'b0;
      return r;
    endfunction

    function retire_t next_random();
      retire_t r;
      int      lanes;
      int      discontinuities;
      int      limit;
      int      exception_lane;

      if (need_restart) begin
        if (rng.chance(empty_restart_permille))
          return restart_bundle(0);
        return restart_bundle(rng.range(1, lanes_max));
      end
      if (rng.chance(idle_permille)) begin
        r = idle_bundle();
        if (rng.chance(junk_permille))
          r.valid = 8'(rng.next64()) & 8'hFE;
        return r;
      end
      if (rng.chance(restart_permille)) begin
        if (rng.chance(empty_restart_permille))
          return restart_bundle(0);
        return restart_bundle(rng.range(1, lanes_max));
      end
      if (burst_left == 0 && rng.chance(burst_permille))
        burst_left = burst_length;
      if (burst_left > 0) begin
        burst_left--;
        return next_two_far();
      end

      r = idle_bundle();
      lanes = rng.range(lanes_min, lanes_max);
      exception_lane = rng.chance(exception_permille) ? rng.below(lanes) : LANES;
      limit = rng.chance(error_permille) ? 3 : 2;
      discontinuities = 0;
      for (int i = 0; i < lanes; i++) begin
        r.valid[i]               = 1'b1;
        r.size[i]                = isa ? rng.below(2) : 1'b1;
        r.branch_class[2*i +: 2] = 2'(rng.below(4));
        r.taken[i]               = 1'b0;
        r.excode[6*i +: 6]       = 6'd0;
        if (i == exception_lane && discontinuities < limit) begin
          r.excode[6*i +: 6] = 6'(rng.range(1, 63));
          discontinuities++;
          fill_junk(r, i + 1);
          lanes = i + 1;
          break;
        end
        if (discontinuities < limit && (rng.chance(branch_permille)
                                        || (limit == 3 && lanes - i <= 3 - discontinuities))) begin
          r.branch_class[2*i +: 2] = 2'(rng.range(1, 3));
          r.taken[i] = 1'b1;
          discontinuities++;
        end
      end
      for (int i = lanes; i < LANES; i++)
        r.valid[i] = 1'b0;
      if (rng.chance(junk_permille) && lanes < LANES - 1)
        r.valid[lanes+1] = 1'b1;

      // Targets in lane order
      r.target0 = branch_target(rng.chance(far_permille));
      r.target1 = branch_target(rng.chance(far_permille));
      advance(r, lanes);
      if (limit == 3)
        need_restart = 1'b1;
      if (rng.chance(context_permille))
        new_context();
      return r;
    endfunction

    // Follows the address of the lanes
    function void advance(retire_t r, int lanes);
      int k = 0;
      for (int i = 0; i < lanes; i++) begin
        if (r.excode[6*i +: 6] != 0 || (r.branch_class[2*i +: 2] != 0 && r.taken[i])) begin
          pc = (k == 0) ? r.target0 : r.target1;
          k++;
        end else begin
          pc += r.size[i] ? 4 : 2;
        end
      end
    endfunction

    function retire_t full_sequential();
      retire_t r = idle_bundle();
      r.valid = 8'hFF;
      r.size  = 8'hFF;
      r.branch_class = '0;
      r.taken  = '0;
      r.excode = '0;
      return r;
    endfunction

    // Eight lanes a cycle, a backward branch every fourth bundle
    function retire_t next_loop();
      retire_t r;
      if (need_restart) begin
        isa = 1'b0;
        r = restart_bundle(0);
        loop_head = r.target0;
        return r;
      end
      r = full_sequential();
      if (step_count % 4 == 0) begin
        if (step_count % 256 == 0)
          loop_head += 64'h100;
        r.branch_class[15:14] = 2'b01;
        r.taken[7]  = 1'b1;
        r.target0   = loop_head;
      end
      advance(r, 8);
      return r;
    endfunction

    // TARGET0 of 7 bytes and TARGET1 of 6 bytes after a 3-byte BLOCK
    function retire_t next_sixteen();
      retire_t   r;
      bit [63:0] first;
      bit [63:0] second;
      if (need_restart) begin
        isa = 1'b0;
        r = restart_bundle(0);
        reference = r.target0;
        return r;
      end
      r = full_sequential();
      first  = rng.next64();
      first  = {reference[63:48], reference[47:40] + 8'd1, first[39:2], 2'b00};
      second = rng.next64();
      second = {first[63:40], first[39:32] + 8'd1, second[31:2], 2'b00};
      r.branch_class[5:4]   = 2'b10;
      r.taken[2]            = 1'b1;
      r.branch_class[11:10] = 2'b10;
      r.taken[5]            = 1'b1;
      r.target0 = first;
      r.target1 = second;
      reference = second;
      advance(r, 8);
      return r;
    endfunction

    function retire_t next_two_far();
      retire_t   r;
      bit [63:0] first;
      bit [63:0] second;
      if (need_restart) begin
        isa = 1'b0;
        return restart_bundle(0);
      end
      r = full_sequential();
      if (isa)
        r.size = 8'(rng.next64());
      r.branch_class[3:2]   = 2'b10;
      r.taken[1]            = 1'b1;
      r.branch_class[13:12] = 2'b10;
      r.taken[6]            = 1'b1;
      first  = rng.next64();
      second = rng.next64();
      r.target0 = first & ~64'd3;
      r.target1 = second & ~64'd3;
      advance(r, 8);
      return r;
    endfunction

    // One BLOCK of three bytes every six cycles, one byte an enc_clk cycle
    function retire_t next_trickle();
      retire_t r;
      if (need_restart) begin
        isa = 1'b0;
        return restart_bundle(0);
      end
      if (step_count % 6 != 0)
        return idle_bundle();
      r = full_sequential();
      r.valid = 8'hFF >> rng.below(8);
      advance(r, $countones(r.valid));
      return r;
    endfunction

    // Lane 0 and the targets lie in two regions that share their top bytes,
    // so that an address compressed against the wrong reference decodes to
    // a plausible but wrong address.
    function retire_t next_two_regions();
      retire_t   r;
      int        away;
      int        back;
      bit [63:0] offset_a;
      bit [63:0] offset_b;
      bit [63:0] region_a = 64'h0000_5555_5C00_0000;
      bit [63:0] region_b = 64'h0000_5555_5555_0000;
      if (need_restart) begin
        isa = 1'b0;
        r = restart_bundle(0);
        offset_a  = rng.below(4096);
        r.target0 = region_b + (offset_a << 2);
        pc = r.target0;
        return r;
      end
      if (rng.chance(idle_permille))
        return idle_bundle();
      r = full_sequential();
      away = rng.below(4);
      back = away + 1 + rng.below(7 - away);
      r.branch_class[2*away +: 2] = 2'b01;
      r.taken[away] = 1'b1;
      r.branch_class[2*back +: 2] = 2'b10;
      r.taken[back] = 1'b1;
      offset_a  = rng.below(4096);
      offset_b  = rng.below(4096);
      r.target0 = region_a + (offset_a << 2);
      r.target1 = region_b + (offset_b << 2);
      advance(r, 8);
      return r;
    endfunction

    // Three live discontinuities: a protocol error
    function retire_t error_bundle();
      retire_t r = full_sequential();
      r.branch_class[1:0] = 2'b01;
      r.taken[0] = 1'b1;
      r.branch_class[7:6] = 2'b10;
      r.taken[3] = 1'b1;
      r.excode[6*5 +: 6] = 6'd9;
      r.valid = 8'h3F;
      r.target0 = region_address();
      r.target1 = region_address();
      need_restart = 1'b1;
      return r;
    endfunction

    // Bundle whose packets take a given number of bytes without a SYNC: 4
    // (BLOCK), 13 (one branch), 15 (an exception), 22 (two branches) or 24
    // (a branch and an exception). The context must have ISA 1 and stay as
    // it is. The first target differs from lane 0 in its top byte and the
    // second from the first, so every TARGET takes 9 bytes, also after a
    // SYNC. Bit 55 stays 0 so that no lane carries into the top byte.
    function retire_t measured_bundle(int bytes);
      retire_t   r = full_sequential();
      bit [63:0] first = rng.next64();
      bit [63:0] second = rng.next64();
      int        branch = rng.below(7);
      int        later = branch + 1 + rng.below(7 - branch);
      r.size    = 8'(rng.next64());
      r.target0 = {pc[63:56] ^ 8'hA5, 1'b0, first[54:1], 1'b0};
      r.target1 = {pc[63:56], 1'b0, second[54:1], 1'b0};
      case (bytes)
        13: begin
          r.branch_class[2*branch +: 2] = 2'b10;
          r.taken[branch] = 1'b1;
        end
        15: begin
          r.excode[6*later +: 6] = 6'(rng.range(1, 63));
          fill_junk(r, later + 1);
        end
        22: begin
          r.branch_class[2*branch +: 2] = 2'b01;
          r.taken[branch] = 1'b1;
          r.branch_class[2*later +: 2] = 2'b11;
          r.taken[later] = 1'b1;
        end
        24: begin
          r.branch_class[2*branch +: 2] = 2'b10;
          r.taken[branch] = 1'b1;
          r.excode[6*later +: 6] = 6'(rng.range(1, 63));
          fill_junk(r, later + 1);
        end
        default: r.valid = 8'hFF >> rng.below(8);
      endcase
      advance(r, (bytes == 15 || bytes == 24) ? later + 1 : $countones(r.valid));
      return r;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Overflow status events
  // --------------------------------------------------------------------------
  // A set or a clear of STATUS.OVERFLOWED happens at some core_clk time from
  // earliest to latest. A set that is not certain may not happen at all.
  // Last_lost is R of the last bundle lost, or the last atb_clk edge that
  // sampled atb_rst_n low for a set made by an ATB reset.
  typedef struct {
    realtime earliest;
    realtime latest;
    bit      certain;
    realtime restart;
    realtime last_lost;
    bit      from_atb;
  } status_set_t;

  typedef struct {
    realtime earliest;
    realtime latest;
    bit      certain;
    bit      core_reset;
    realtime done;
    bit      seen;
  } status_clear_t;

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------
  class te_scoreboard;
    te_encoder_model model;
    te_trace_decoder decoder;
    realtime         period;
    int              errors;
    int              printed;
    int              latency_bound = 20;
    bit              verbose;

    // Stream bookkeeping
    bit              have_last;
    longint          last_index;
    realtime         last_retire_time;
    bit              sync_carry;
    realtime         last_sync_retire;
    bit              loss_unresolved;
    string           loss_text;
    realtime         period_time [$];
    int              period_value [$];

    // Light bundles judged one byte short of the period and at it, and
    // bundles on the edge after the longest SYNC bundle, by period
    int              period_short_of [int];
    int              period_at [int];
    int              long_sync_followers [int];
    realtime         long_sync_time = -1;

    // Timestamps, holds, requests and overflow windows
    realtime         ts_time [longint unsigned];
    realtime         hold_time [$];
    realtime         request_open [$];
    realtime         recent_time [$];
    int              recent_bytes [$];
    realtime         overflow_from [$];
    realtime         overflow_to [$];
    bit              overflow_open;

    // Write times of ATB bytes
    bit              need_write_times = 1'b1;
    longint          beats;
    longint          unmatched_beats;
    longint          bytes_received;

    // Results
    longint          delivered_bundles;
    longint          delivered_lanes;
    longint          lost_bundles;
    longint          syncs;
    longint          overflows;
    int              worst_latency;
    realtime         worst_latency_time;
    longint          window_lanes;
    realtime         window_from;
    realtime         window_to;

    // Overflow status
    realtime         hclk_period;
    status_set_t     status_sets [$];
    status_clear_t   status_clears [$];
    realtime         refuse_from [$];
    realtime         refuse_to [$];
    realtime         core_reset_from [$];
    realtime         core_reset_to [$];
    realtime         atb_low_time [$];
    bit              atb_low_core [$];
    te_trace_bundle  atb_released_marker [$];
    realtime         atb_release_edge [$];
    realtime         atb_restarts [$];
    realtime         ahb_reset_time [$];
    realtime         clear_written [$];
    realtime         read_time [$];
    bit [2:0]        read_value [$];
    realtime         loss_from [$];
    realtime         loss_restart [$];
    realtime         loss_last [$];
    realtime         skipped_from [$];
    realtime         skipped_to [$];
    longint          status_reads_checked;
    longint          clears_certain;

    function new(realtime clock_period);
      model   = new();
      decoder = new();
      period  = clock_period;
      hclk_period = 8 * clock_period;
    endfunction

    function void error(string text);
      errors++;
      if (printed < 30) begin
        printed++;
        $display("ERROR %0t: %s", $realtime, text);
      end
    endfunction

    // Bench events
    function void allow_overflow(bit allowed, realtime at_time);
      if (allowed && !overflow_open) begin
        overflow_from.push_back(at_time);
        overflow_to.push_back(0);
        overflow_open = 1'b1;
      end else if (!allowed && overflow_open) begin
        overflow_to[overflow_to.size()-1] = at_time;
        overflow_open = 1'b0;
      end
    endfunction

    function bit overflow_window(realtime from_time, realtime to_time);
      foreach (overflow_from[i]) begin
        realtime closed = (overflow_to[i] == 0) ? to_time + 1 : overflow_to[i];
        if (overflow_from[i] <= to_time && closed >= from_time)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function void add_hold(realtime at_time);
      hold_time.push_back(at_time);
    endfunction

    function int holds_between(realtime from_time, realtime to_time);
      int count = 0;
      foreach (hold_time[i])
        if (hold_time[i] >= from_time && hold_time[i] <= to_time)
          count++;
      return count;
    endfunction

    function void syncreq(realtime at_time);
      request_open.push_back(at_time);
    endfunction

    // Whole core_clk cycles from one edge to another
    function int cycles_between(realtime from_time, realtime to_time);
      return int'($floor((to_time - from_time) / period + 0.5));
    endfunction

    function void ts_sampled(bit [63:0] value, realtime at_time);
      ts_time[value] = at_time;
    endfunction

    // SYNC_PERIOD values in force over time, as written on the bus
    function void sync_period_written(int value, realtime at_time);
      period_time.push_back(at_time);
      period_value.push_back(value);
    endfunction

    // Lowest period in force between two times, and whether it was the only one
    function void periods_between(realtime from_time, realtime to_time, output int lowest, output bit single);
      int current = SYNC_PERIOD_RESET;
      int values [$];
      foreach (period_time[i])
        if (period_time[i] <= from_time)
          current = period_value[i];
      values.push_back(current);
      foreach (period_time[i])
        if (period_time[i] > from_time && period_time[i] <= to_time)
          values.push_back(period_value[i]);
      lowest = 0;
      single = 1'b1;
      foreach (values[i]) begin
        if (values[i] != values[0])
          single = 1'b0;
        if (values[i] != 0 && (lowest == 0 || values[i] < lowest))
          lowest = values[i];
      end
    endfunction

    // Lanes delivered of the bundles retired in a window
    function void set_window(realtime from_time, realtime to_time);
      window_lanes = 0;
      window_from  = from_time;
      window_to    = to_time;
    endfunction

    // One ATB beat, byte 0 first
    function void beat(bit [127:0] data);
      realtime write_time [16];
      beats++;
      attach_write_times(data, write_time);
      for (int k = 0; k < 16; k++) begin
        push_byte(data[8*k +: 8], write_time[k], k);
        bytes_received++;
      end
      drain_decoder();
    endfunction

    // PAD fills a closed word to its end, so PAD where a header is expected
    // never stands at byte 0 of a word. The decoder parses a byte only once
    // 12 more are in its ALIGN window, so the word offsets wait in a window
    // that follows the decoder's.
    int offset_window [$];

    // Stream byte from which a core reset allows only PAD and the zeros of
    // a cut ALIGN up to the next ALIGN, -1 for none
    longint restart_from = -1;
    longint restarts_checked;

    function void push_byte(bit [7:0] data, realtime write_time, int offset);
      longint pads    = decoder.pad_bytes;
      longint aligns  = decoder.align_count;
      bit     tracked = decoder.started && !decoder.hunting;
      int     parsed  = -1;
      offset_window.push_back(offset);
      decoder.push(data, write_time);
      if (restart_from >= 0 && bytes_received >= restart_from) begin
        if (decoder.align_count > aligns) begin
          restart_from = -1;
          restarts_checked++;
        end else if (data != HDR_PAD && data != 8'h00) begin
          error($sformatf("byte %02x ahead of the restart after a core reset", data));
          restart_from = -1;
        end
      end
      if (decoder.window_data.size() == 0) begin
        offset_window.delete();
        return;
      end
      while (offset_window.size() > decoder.window_data.size())
        parsed = offset_window.pop_front();
      if (tracked && parsed == 0 && decoder.pad_bytes > pads)
        error("PAD where a header is expected at byte 0 of a word");
    endfunction

    function void attach_write_times(bit [127:0] data, output realtime write_time [16]);
      int low  = -1;
      int high = -1;
      int last;
      foreach (write_time[k])
        write_time[k] = 0;
      for (int i = 0; i < te_sram_monitor_pkg::read_events.size() && (low < 0 || high < 0); i++) begin
        if (low < 0 && te_sram_monitor_pkg::read_events[i].data == data[63:0])
          low = i;
        else if (high < 0 && te_sram_monitor_pkg::read_events[i].data == data[127:64])
          high = i;
      end
      if (low < 0 || high < 0) begin
        unmatched_beats++;
        return;
      end
      for (int b = 0; b < 8; b++) begin
        write_time[b]     = te_sram_monitor_pkg::read_events[low].write_time[b];
        write_time[b + 8] = te_sram_monitor_pkg::read_events[high].write_time[b];
      end
      last = (low > high) ? low : high;
      for (int i = 0; i <= last; i++)
        void'(te_sram_monitor_pkg::read_events.pop_front());
    endfunction

    function void drain_decoder();
      while (decoder.committed.size() > 0)
        take(decoder.committed.pop_front());
      while (decoder.faults.size() > 0)
        error(decoder.faults.pop_front());
    endfunction

    // Same bundle as far as the decoder can tell without its bytes
    function bit same_identity(te_trace_bundle e, te_decoded_bundle d);
      return e.kind == ITEM_BUNDLE && d.address_known && e.pc[0] == d.pc[0]
             && e.live == d.live && e.traced == d.traced && e.context_value == d.context_value;
    endfunction

    function bit timestamp_fits(te_trace_bundle e, te_decoded_bundle d);
      realtime sampled;
      if (!ts_time.exists(d.timestamp))
        return 1'b0;
      sampled = ts_time[d.timestamp];
      return sampled >= e.retire_time - 1.01 * period && sampled <= e.retire_time + 8.01 * period;
    endfunction

    // A decoded bundle against the expected ones
    function void take(te_decoded_bundle d);
      int             found = -1;
      int             identity = -1;
      te_trace_bundle e;
      bit             crossed_core;
      bit             crossed_atb;
      te_trace_bundle atb_before;
      bit             need_overflow;
      bit             overflow_owed;
      bit             light;
      int             lowest_period;
      bit             one_period;
      bit             required;
      bit             forced;
      bit             trace_on;
      bit             legit;
      te_stream_state state;
      byte_queue_t    bytes;

      if (!d.address_known || !d.complete) begin
        if (d.tentative)
          unresolved($sformatf("cut bundle: %s", d.describe()));
        else
          error($sformatf("bundle without a known address or its targets: %s", d.describe()));
        return;
      end

      // Candidate
      for (int i = 0; i < model.expected.size() && i < 50000; i++) begin
        if (!same_identity(model.expected[i], d))
          continue;
        if (identity < 0)
          identity = i;
        if (!d.has_sync || timestamp_fits(model.expected[i], d)) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        if (d.tentative)
          unresolved($sformatf("cut bundle: %s", d.describe()));
        else if (identity >= 0)
          error($sformatf("SYNC timestamp %h outside the window of %s", d.timestamp,
                          model.expected[identity].describe()));
        else
          error($sformatf("unexpected bundle %s; next expected %s", d.describe(), next_expected()));
        return;
      end
      e = model.expected[found];

      // Bundles skipped ahead of it
      crossed_core  = 1'b0;
      crossed_atb   = 1'b0;
      atb_before    = null;
      need_overflow = 1'b0;
      overflow_owed = 1'b0;
      for (int j = 0; j < found; j++) begin
        te_trace_bundle s = model.expected[j];
        if (s.kind == ITEM_CORE_RESET) begin
          crossed_core = 1'b1;
          if (atb_before != null) begin
            overflow_owed = !atb_ended_before(atb_before, s);
            need_overflow = overflow_owed && atb_before.requires_overflow;
          end
          continue;
        end
        if (s.kind == ITEM_ATB_RESET) begin
          crossed_atb    = 1'b1;
          atb_before     = s;
          overflow_owed  = 1'b1;
          need_overflow |= s.requires_overflow;
          continue;
        end
        sync_carry |= s.sync_required;
        lost_bundles++;
        if (s.optional || (d.has_overflow && d.has_sync) || lost_to_reset(j, found))
          continue;
        error($sformatf("lost without OVERFLOW: %s; delivered next: %s", s.describe(), d.describe()));
      end
      if (found > 0 && !d.has_sync && !all_optional(found))
        error($sformatf("bundles skipped without SYNC ahead of %s", d.describe()));

      // Damage in the stream ahead of it
      if (d.loss_before || loss_unresolved) begin
        if (!(d.has_overflow || crossed_core || crossed_atb))
          error($sformatf("stream damage (%s%s) without a cause ahead of %s",
                          d.loss_reason, loss_unresolved ? loss_text : "", d.describe()));
      end
      loss_unresolved = 1'b0;

      // OVERFLOW must have a cause, and follows an ATB reset alone
      if (need_overflow && !d.has_overflow)
        error($sformatf("no OVERFLOW after an ATB reset: %s", d.describe()));
      if (d.has_overflow) begin
        overflows++;
        if (!overflow_owed && !overflow_window((have_last ? last_retire_time : 0) - 30 * period,
                                               e.retire_time + 10 * period))
          error($sformatf("OVERFLOW without a cause%s: %s",
                          crossed_atb ? " after a core reset that ended the restart of an ATB reset" : "",
                          d.describe()));
      end

      // SYNC
      required = sync_carry || e.sync_required;
      light    = light_before(e.retire_time);
      // A written period takes effect somewhere between the write and its copy
      periods_between(last_sync_retire - 64 * period, e.retire_time + 8 * period, lowest_period, one_period);
      if (d.has_sync) begin
        syncs++;
        forced = required || d.has_overflow;
        legit = forced || sync_requested(e.retire_time)
                || (lowest_period != 0 && d.bytes_since_sync >= lowest_period)
                || (e.sync_period != 0 && d.bytes_since_sync >= e.sync_period);
        if (!legit)
          error($sformatf("SYNC without a cause after %0d bytes: %s", d.bytes_since_sync, d.describe()));
        sync_carry       = 1'b0;
        last_sync_retire = e.retire_time;
        requests_answered(e.retire_time, forced);
      end else begin
        if (required)
          error($sformatf("SYNC missing on %s", d.describe()));
        if (light && one_period && lowest_period != 0 && d.bytes_since_sync >= lowest_period)
          error($sformatf("periodic SYNC missing after %0d bytes on %s", d.bytes_since_sync, d.describe()));
        if (light && request_open.size() > 0 && cycles_between(request_open[0], e.retire_time) >= 2) begin
          error($sformatf("syncreq at %0t not answered by %s", request_open[0], d.describe()));
          void'(request_open.pop_front());
        end
      end
      if (light && one_period && lowest_period != 0) begin
        if (d.bytes_since_sync == lowest_period - 1)
          period_short_of[lowest_period]++;
        if (d.bytes_since_sync == lowest_period)
          period_at[lowest_period]++;
      end
      if (long_sync_time >= 0 && one_period && lowest_period != 0
          && cycles_between(long_sync_time, e.retire_time) == 1)
        long_sync_followers[lowest_period]++;
      long_sync_time = (d.has_sync && d.raw.size() >= LONGEST_SYNC_BUNDLE) ? e.retire_time : -1;
      recent_time.push_back(e.retire_time);
      recent_bytes.push_back(d.raw.size());
      while (recent_time.size() > 16)
        begin
          void'(recent_time.pop_front());
          void'(recent_bytes.pop_front());
        end

      // Packets
      trace_on = !d.has_sync && (e.discontinuous || !have_last || e.index != last_index + 1);
      state = new();
      state.copy_from(d.state_before);
      bytes = encode_bundle(e, state, d.has_sync, d.has_overflow, d.timestamp, trace_on);
      if (!same_bytes(bytes, d.raw)) begin
        if (d.tentative) begin
          unresolved($sformatf("cut bundle: %s", d.describe()));
          return;
        end
        error($sformatf("packets of %s\n      expected %s\n      received %s",
                        e.describe(), hex_bytes(bytes), hex_bytes(d.raw)));
      end

      check_latency(e, d);
      if (verbose)
        $display("%0t delivered %s%s%s", $realtime, e.describe(), d.has_overflow ? " with OVERFLOW" : "",
                 d.has_sync ? " with SYNC" : "");

      note_loss(found, e, d.has_overflow, crossed_atb);

      // Consume
      for (int j = 0; j <= found; j++)
        void'(model.expected.pop_front());
      have_last        = 1'b1;
      last_index       = e.index;
      last_retire_time = e.retire_time;
      delivered_bundles++;
      delivered_lanes += $countones(e.traced);
      if (e.retire_time >= window_from && e.retire_time < window_to)
        window_lanes += $countones(e.traced);
    endfunction

    function bit same_bytes(byte_queue_t first, byte_queue_t second);
      if (first.size() != second.size())
        return 1'b0;
      foreach (first[i])
        if (first[i] != second[i])
          return 1'b0;
      return 1'b1;
    endfunction

    function void unresolved(string text);
      loss_unresolved = 1'b1;
      loss_text       = text;
    endfunction

    function bit all_optional(int count);
      for (int j = 0; j < count; j++)
        if (model.expected[j].kind == ITEM_BUNDLE && !model.expected[j].optional)
          return 1'b0;
      return 1'b1;
    endfunction

    // In flight at a core reset that follows it, or dropped by an overflow
    // whose restart the core reset replaced
    function bit lost_to_reset(int position, int limit, bit core_only = 1'b0);
      te_trace_bundle lost = model.expected[position];
      for (int k = position + 1; k < limit; k++) begin
        te_trace_bundle marker = model.expected[k];
        if (marker.kind == ITEM_ATB_RESET && !core_only)
          return 1'b1;
        if (marker.kind != ITEM_CORE_RESET)
          continue;
        if (lost.retire_time > marker.retire_time
            - (latency_bound + holds_between(lost.retire_time, marker.retire_time)) * period)
          return 1'b1;
        if (overflow_window(lost.retire_time - 30 * period, marker.retire_time))
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // Sync requests
    // A request sampled at A is answered by the first SYNC on a bundle with
    // R at or after A - 5, or at or after A - 4 for a forced SYNC. A forced
    // SYNC is chosen one stage earlier than the others, so a request that
    // arrives just behind it stays due and is answered by a second SYNC.
    localparam int ANSWER_FROM = -5;

    function bit sync_requested(realtime retire_time);
      foreach (request_open[i])
        if (cycles_between(request_open[i], retire_time) >= ANSWER_FROM)
          return 1'b1;
      return 1'b0;
    endfunction

    function void requests_answered(realtime retire_time, bit forced);
      int first = forced ? ANSWER_FROM + 1 : ANSWER_FROM;
      while (request_open.size() > 0 && cycles_between(request_open[0], retire_time) >= first) begin
        if (verbose)
          $display("%0t syncreq at %0t answered by the SYNC of the bundle at %0t", $realtime,
                   request_open[0], retire_time);
        void'(request_open.pop_front());
      end
    endfunction

    // A due SYNC may wait only behind more than 20 bytes or a hold in the
    // eight cycles before the bundle
    function bit light_before(realtime retire_time);
      int bytes = 0;
      foreach (recent_time[i])
        if (recent_time[i] >= retire_time - 8.01 * period && recent_time[i] < retire_time)
          bytes += recent_bytes[i];
      return bytes <= 20 && holds_between(retire_time - 8.01 * period, retire_time) == 0;
    endfunction

    function void check_latency(te_trace_bundle e, te_decoded_bundle d);
      realtime last_write = 0;
      int      cycles;
      int      allowance;
      foreach (d.write_time[i]) begin
        if (d.write_time[i] <= 0) begin
          if (need_write_times)
            error($sformatf("no SRAM write seen for a byte of %s", e.describe()));
          return;
        end
        if (d.write_time[i] > last_write)
          last_write = d.write_time[i];
      end
      // From the edge that samples the bundle to the write of its last byte
      cycles = int'((last_write - e.retire_time) / period + 0.5);
      allowance = holds_between(e.retire_time, last_write);
      if (cycles > worst_latency) begin
        worst_latency      = cycles;
        worst_latency_time = e.retire_time;
      end
      if (cycles > latency_bound + allowance)
        error($sformatf("retire to SRAM write %0d cycles (bound %0d, %0d held) for %s",
                        cycles, latency_bound, allowance, e.describe()));
    endfunction

    function string next_expected();
      foreach (model.expected[i])
        if (model.expected[i].kind == ITEM_BUNDLE)
          return model.expected[i].describe();
      return "none";
    endfunction

    // End of the run, after a flush
    function void finish();
      int missing = 0;
      decoder.finish();
      drain_decoder();
      if (loss_unresolved)
        error($sformatf("stream ends after damage: %s", loss_text));
      foreach (model.expected[i]) begin
        if (model.expected[i].kind != ITEM_BUNDLE || model.expected[i].optional)
          continue;
        if (missing < 3)
          error($sformatf("never received: %s", model.expected[i].describe()));
        missing++;
      end
      if (missing > 3)
        error($sformatf("%0d bundles never received", missing));
      if (request_open.size() > 0)
        error($sformatf("syncreq at %0t never answered", request_open[0]));
      if (unmatched_beats > 0 && need_write_times)
        error($sformatf("%0d ATB beats match no SRAM read", unmatched_beats));
      check_status_reads();
    endfunction

    // ========================================================================
    // STATUS.OVERFLOWED
    // ========================================================================
    // The bench records every STATUS read, every clear, every reset and every
    // atb_clk edge that samples atb_rst_n low. The stream tells where trace
    // was lost. At the end of the run each read is judged against every
    // order of these events that the documents allow.
    localparam realtime FOREVER = 1.0e15;

    // A restart bundle leaves C8 by R + 8 and its bytes reach the packer by
    // R + 20. A clear decided after that finds no trace being lost, and one
    // cycle is kept for the edge of C.
    localparam int RESTART_REACH = 21;

    // Windows of the port behaviour document, section 7.3, in core_clk
    // cycles before H0 with held edges counted once more. A bundle lost in
    // the first keeps the bit at 1 through the clear. With no bundle lost in
    // the second the clear is applied.
    localparam int SURE_WINDOW  = 11;
    localparam int DOUBT_WINDOW = 64;

    function real counted_cycles(realtime from_time, realtime to_time);
      return (to_time - from_time) / period + holds_between(from_time, to_time);
    endfunction

    function bit at_or_after(realtime at_time, realtime h0, int window);
      return at_time >= h0 || counted_cycles(at_time, h0) <= window + 0.001;
    endfunction

    function void status_read(realtime at_time, bit [2:0] value);
      read_time.push_back(at_time);
      read_value.push_back(value);
    endfunction

    function void status_clear(realtime written);
      clear_written.push_back(written);
    endfunction

    function void status_core_reset(realtime from_time, realtime to_time);
      core_reset_from.push_back(from_time);
      core_reset_to.push_back(to_time);
    endfunction

    function void status_atb_low(realtime at_time, bit core_high);
      atb_low_time.push_back(at_time);
      atb_low_core.push_back(core_high);
    endfunction

    function void atb_released(te_trace_bundle marker, realtime at_time);
      atb_released_marker.push_back(marker);
      atb_release_edge.push_back(at_time);
    endfunction

    // Overflow restart of an ATB reset across a later core reset
    // The core reset ends the restart when the ATB reset was released more
    // than four core_clk cycles before the core reset's release. Within four
    // cycles either outcome is accepted (port behaviour, section 8.4), and a
    // release still to come keeps the restart owed.
    function bit atb_ended_before(te_trace_bundle atb_marker, te_trace_bundle core_marker);
      realtime atb_release  = FOREVER;
      realtime core_release = FOREVER;
      foreach (atb_released_marker[i])
        if (atb_released_marker[i] == atb_marker)
          atb_release = atb_release_edge[i];
      foreach (core_reset_from[i])
        if (core_reset_from[i] == core_marker.retire_time)
          core_release = core_reset_to[i];
      if (atb_release == FOREVER || core_release == FOREVER)
        return 1'b0;
      return cycles_between(atb_release, core_release) > 4;
    endfunction

    function void status_ahb_reset(realtime at_time);
      ahb_reset_time.push_back(at_time);
    endfunction

    function void add_set(realtime earliest, realtime latest, bit certain, realtime restart,
                          realtime last_lost, bit from_atb = 1'b0);
      status_set_t set;
      set.earliest  = earliest;
      set.latest    = latest;
      set.certain   = certain;
      set.restart   = restart;
      set.last_lost = last_lost;
      set.from_atb  = from_atb;
      status_sets.push_back(set);
    endfunction

    function void add_refusal(realtime from_time, realtime to_time);
      refuse_from.push_back(from_time);
      refuse_to.push_back(to_time);
    endfunction

    // Trace lost ahead of a delivered bundle. With OVERFLOW and no marker
    // between, the first bundle skipped after the last delivered one is the
    // first that lost bytes, and the bit reads 1 from eight hclk cycles after
    // its R. Otherwise only a window is known. A skipped bundle counts as
    // lost unless it may be missing or a core reset excuses it.
    function void note_loss(int found, te_trace_bundle e, bit overflow, bit crossed_atb);
      int      marker = -1;
      int      core_marker = -1;
      int      first = -1;
      int      lost = -1;
      bit      clean = 1'b0;
      realtime from_time = have_last ? last_retire_time : 0;
      realtime last_lost = -FOREVER;
      int      skipped = 0;
      for (int j = 0; j < found; j++) begin
        if (model.expected[j].kind == ITEM_CORE_RESET)
          core_marker = j;
        if (model.expected[j].kind != ITEM_BUNDLE)
          marker = j;
        else if (lost < 0 && !model.expected[j].optional)
          lost = j;
      end
      for (int j = 0; j < found; j++) begin
        te_trace_bundle s = model.expected[j];
        if (s.kind != ITEM_BUNDLE)
          continue;
        if (skipped++ == 0) begin
          skipped_from.push_back(s.retire_time);
          skipped_to.push_back(s.retire_time);
        end
        skipped_to[$] = s.retire_time;
        if (!s.optional && (j > core_marker || !lost_to_reset(j, found, 1'b1)))
          last_lost = s.retire_time;
      end
      for (int j = marker + 1; j < found && first < 0; j++)
        first = j;
      if (marker >= 0 && model.expected[marker].retire_time > from_time)
        from_time = model.expected[marker].retire_time;

      // First restart after a core reset
      for (int j = 0; j < found; j++)
        if (model.expected[j].kind == ITEM_CORE_RESET)
          add_refusal(model.expected[j].retire_time, e.retire_time + RESTART_REACH * period);

      // An ATB reset empties the FIFO before the OVERFLOW restart of an
      // earlier loss can be sent, so a bundle lost ahead of it may also have
      // been lost to a full FIFO. Each stretch between core resets ahead of
      // the last ATB reset may therefore have set the bit.
      if (crossed_atb) begin
        int atb_marker = -1;
        int first_kept = -1;
        for (int j = 0; j < found; j++)
          if (model.expected[j].kind == ITEM_ATB_RESET)
            atb_marker = j;
        for (int j = 0; j <= atb_marker; j++) begin
          te_trace_bundle s = model.expected[j];
          if (s.kind == ITEM_BUNDLE && !s.optional && first_kept < 0)
            first_kept = j;
          if (s.kind != ITEM_BUNDLE && first_kept >= 0) begin
            add_set(model.expected[first_kept].retire_time, s.retire_time, 1'b0, e.retire_time,
                    model.expected[first_kept].retire_time);
            first_kept = -1;
          end
        end
      end

      if (overflow) begin
        if (crossed_atb)
          atb_restarts.push_back(e.retire_time);
        if (first >= 0 && !crossed_atb)
          if (!model.expected[first].optional)
            clean = 1'b1;
        if (clean) begin
          from_time = model.expected[first].retire_time;
          add_set(from_time, from_time + 5 * hclk_period, 1'b1, e.retire_time, last_lost);
        end else begin
          add_set(from_time, e.retire_time + 5 * hclk_period, 1'b0, e.retire_time, last_lost);
        end
        add_refusal(from_time - period, e.retire_time + RESTART_REACH * period);
        loss_from.push_back(from_time);
        loss_restart.push_back(e.retire_time);
        loss_last.push_back(last_lost);
      end else if (lost >= 0) begin
        add_set(model.expected[lost].retire_time, e.retire_time, 1'b0, e.retire_time, last_lost);
        add_refusal(model.expected[lost].retire_time - period, e.retire_time + RESTART_REACH * period);
      end
    endfunction

    // An atb_clk edge that samples atb_rst_n low outside a core reset sets
    // the bit. Within four cycles of a core release either outcome is
    // allowed. The restart that ends it is the next OVERFLOW after an ATB
    // reset, or a core release.
    function void atb_sets();
      bit      last_class = 1'b0;
      realtime last_time = -FOREVER;
      int      group_set = -1;
      foreach (atb_low_time[i]) begin
        realtime at_time = atb_low_time[i];
        realtime restart = FOREVER;
        bit      near = 1'b0;
        bit      same;
        foreach (atb_restarts[k])
          if (atb_restarts[k] > at_time && atb_restarts[k] < restart)
            restart = atb_restarts[k];
        foreach (core_reset_to[k]) begin
          if (core_reset_to[k] > at_time && core_reset_to[k] < restart)
            restart = core_reset_to[k];
          if (core_reset_to[k] - at_time < 5 * period && at_time - core_reset_to[k] < 5 * period)
            near = 1'b1;
        end
        // Later edges of one reset in the same state only move its last edge
        same = at_time - last_time < 9 * period && last_class == (atb_low_core[i] && !near);
        last_time  = at_time;
        last_class = atb_low_core[i] && !near;
        if (same) begin
          if (group_set >= 0)
            status_sets[group_set].last_lost = at_time;
          continue;
        end
        group_set = -1;
        if (atb_low_core[i] || near) begin
          add_set(at_time, at_time + 5 * hclk_period, atb_low_core[i] && !near, restart, at_time, 1'b1);
          group_set = status_sets.size() - 1;
        end
        add_refusal(at_time - period, restart + RESTART_REACH * period);
      end
    endfunction

    // A set that may fall into a core reset may be lost to it, and one made
    // before the reset is cleared by it
    function void clip_sets();
      foreach (status_sets[i])
        foreach (core_reset_from[k])
          if (status_sets[i].earliest < core_reset_from[k] && status_sets[i].latest > core_reset_from[k]) begin
            status_sets[i].latest  = core_reset_from[k] - 0.5 * period;
            status_sets[i].certain = 1'b0;
          end
    endfunction

    // A clear is decided at an edge C from H0 to five core_clk cycles after
    // it. It is applied for certain when no trace can be lost around C, or
    // when no bundle was skipped and no atb_clk edge sampled atb_rst_n low
    // from H0 - 64 on, and in either case when no AHB reset can drop it. It
    // counts from the read that first returns COPY_BUSY 0, or four hclk
    // cycles after H0.
    function bit quiet_before(realtime h0);
      realtime last_edge = h0 + 6 * period;
      foreach (skipped_from[k])
        if (skipped_from[k] <= last_edge && at_or_after(skipped_to[k], h0, DOUBT_WINDOW))
          return 1'b0;
      foreach (atb_low_time[k])
        if (atb_low_time[k] <= last_edge && at_or_after(atb_low_time[k], h0, DOUBT_WINDOW))
          return 1'b0;
      return 1'b1;
    endfunction

    function void build_clears();
      status_clear_t clear;
      foreach (core_reset_from[k]) begin
        clear.earliest   = core_reset_from[k];
        clear.latest     = core_reset_from[k] + period;
        clear.certain    = 1'b1;
        clear.core_reset = 1'b1;
        clear.done       = core_reset_from[k];
        clear.seen       = 1'b0;
        status_clears.push_back(clear);
      end
      foreach (clear_written[i]) begin
        realtime written = clear_written[i];
        clear.earliest   = written;
        clear.latest     = written + 6 * period;
        clear.core_reset = 1'b0;
        clear.certain    = 1'b1;
        foreach (refuse_from[k])
          if (refuse_from[k] <= written + 6 * period && refuse_to[k] >= written - period)
            clear.certain = 1'b0;
        if (quiet_before(written))
          clear.certain = 1'b1;
        foreach (ahb_reset_time[k])
          if (ahb_reset_time[k] > written && ahb_reset_time[k] <= written + 5 * hclk_period)
            clear.certain = 1'b0;
        clear.done = written + 4 * hclk_period + period;
        clear.seen = 1'b0;
        foreach (read_time[k])
          if (read_time[k] > written && !read_value[k][2] && read_time[k] < clear.done) begin
            clear.done = read_time[k];
            clear.seen = 1'b1;
            break;
          end
        if (clear.certain)
          clears_certain++;
        status_clears.push_back(clear);
      end
    endfunction

    // A clear cannot hide a bundle lost with R at or after H0 - 11, nor an
    // atb_clk edge at or after H0 that samples atb_rst_n low
    function bit clears_set(status_clear_t clear, status_set_t set);
      if (clear.core_reset)
        return 1'b1;
      if (set.from_atb)
        return set.last_lost < clear.earliest;
      return !at_or_after(set.last_lost, clear.earliest, SURE_WINDOW);
    endfunction

    function bit can_be_one(realtime at_time, realtime read_at);
      foreach (status_sets[i]) begin
        realtime last;
        bit      hidden = 1'b0;
        if (status_sets[i].earliest > at_time)
          continue;
        last = (status_sets[i].latest < at_time) ? status_sets[i].latest : at_time;
        foreach (status_clears[k])
          if (status_clears[k].certain && status_clears[k].done <= read_at
              && status_clears[k].earliest > last && status_clears[k].latest <= at_time
              && clears_set(status_clears[k], status_sets[i]))
            hidden = 1'b1;
        if (!hidden)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit can_be_zero(realtime at_time, realtime read_at);
      bit any = 1'b0;
      foreach (status_sets[i])
        if (status_sets[i].certain && status_sets[i].latest <= at_time)
          any = 1'b1;
      if (!any)
        return 1'b1;
      foreach (status_clears[k]) begin
        realtime last;
        bit      covers = 1'b1;
        if (status_clears[k].earliest > at_time || status_clears[k].done > read_at)
          continue;
        last = (status_clears[k].latest < at_time) ? status_clears[k].latest : at_time;
        foreach (status_sets[i])
          if (status_sets[i].certain && status_sets[i].latest <= at_time
              && !(status_sets[i].earliest < last && clears_set(status_clears[k], status_sets[i])))
            covers = 1'b0;
        if (covers)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // A read returns a value that the core side held within the three hclk
    // cycles before its data phase, and never one from before a core reset
    // that ended ahead of it or from before a clear whose copy it sees done.
    function void check_status_reads();
      atb_sets();
      clip_sets();
      build_clears();
      foreach (read_time[r]) begin
        realtime at_time = read_time[r];
        realtime low = at_time - 3 * hclk_period - period;
        realtime points [$];
        bit      zero_ok = 1'b0;
        bit      one_ok = 1'b0;
        foreach (core_reset_to[k])
          if (core_reset_to[k] < at_time && core_reset_from[k] + period > low)
            low = core_reset_from[k] + period;
        foreach (status_clears[k])
          if (status_clears[k].seen && status_clears[k].done <= at_time
              && status_clears[k].latest > low)
            low = (status_clears[k].latest < at_time) ? status_clears[k].latest : at_time;
        points.push_back(low);
        points.push_back(at_time);
        foreach (status_sets[i]) begin
          add_point(points, status_sets[i].earliest, low, at_time);
          add_point(points, status_sets[i].latest, low, at_time);
        end
        foreach (status_clears[k]) begin
          add_point(points, status_clears[k].earliest, low, at_time);
          add_point(points, status_clears[k].latest, low, at_time);
        end
        foreach (points[p]) begin
          if (points[p] < low || points[p] > at_time)
            continue;
          zero_ok |= can_be_zero(points[p], at_time);
          one_ok  |= can_be_one(points[p], at_time);
        end
        status_reads_checked++;
        if (read_value[r][1] ? !one_ok : !zero_ok) begin
          error($sformatf("STATUS.OVERFLOWED read %0d at %0t (COPY_BUSY %0d), expected %0d",
                          read_value[r][1], at_time, read_value[r][2], !read_value[r][1]));
          if (printed < 30)
            describe_events(low - 400 * hclk_period, at_time);
        end
      end
    endfunction

    function void add_point(ref realtime points [$], input realtime at_time, realtime low, realtime high);
      if (at_time + 0.001 * period > low && at_time + 0.001 * period < high)
        points.push_back(at_time + 0.001 * period);
    endfunction

    function void describe_events(realtime from_time, realtime to_time);
      foreach (status_sets[i])
        if (status_sets[i].latest >= from_time && status_sets[i].earliest <= to_time)
          $display("      set %0t to %0t%s, last %s %0t, restart %0t", status_sets[i].earliest,
                   status_sets[i].latest, status_sets[i].certain ? "" : " (may not happen)",
                   status_sets[i].from_atb ? "ATB reset edge" : "lost bundle", status_sets[i].last_lost,
                   status_sets[i].restart);
      foreach (status_clears[k])
        if (status_clears[k].latest >= from_time && status_clears[k].earliest <= to_time)
          $display("      %s %0t to %0t%s, copied by %0t", status_clears[k].core_reset ? "core reset" : "clear",
                   status_clears[k].earliest, status_clears[k].latest,
                   status_clears[k].certain ? "" : " (may be refused)", status_clears[k].done);
    endfunction
  endclass

endpackage
