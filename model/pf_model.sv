// Reference model of greenstone-pf training, walks and replay.
//
// The model keeps the index table, the history ring and the configuration,
// and works on one accepted event at a time. For each event it gives the slot,
// the link and, where the link is live, the walk that a free walker would make
// and the candidates that replay would produce from it. None of this depends on
// timing, apart from entries that the ring overwrites while a walk is under
// way, which the model flags. Walker allocation, bank arbitration, the recent
// prefetch filter and the issue queue are left to the testbench checker.
package pf_model_pkg;

  localparam int SETS = 256;
  localparam int WAYS = 4;
  localparam int RING_ENTRIES = 2048;
  localparam int MAX_DEPTH = 16;
  localparam int MAX_DEGREE = 4;
  localparam int FILTER_ENTRIES = 32;
  localparam int QUEUE_ENTRIES = 16;
  localparam logic [15:0] DELTA_CODE = 16'h8000;

  // A walk that reads an entry up to this many slots ahead of its own event can
  // meet the insert that overwrites it, so its outcome is not exact.
  localparam int WRAP_GUARD = 64;

  typedef logic [45:0] line_t;

  class pf_walk;
    line_t trigger;
    logic [15:0] pc;
    bit trained;
    logic [10:0] slot;
    logic [11:0] lap;
    logic [10:0] link;
    bit live_link;
    bit walk_enabled;
    bit issue_enabled;
    int depth;
    int degree;
    int links;
    int stale;
    bit matched;
    int match_at;
    int follow_count;
    logic signed [15:0] follow [MAX_DEGREE];
    line_t candidates [$];
    bit near_wrap;

    // Walks whose event found a live head and walking enabled
    function bit walks();
      return trained && live_link && walk_enabled;
    endfunction

    function string describe();
      string text;
      text = $sformatf("trigger %h pc %h slot %0d lap %0d link %0d", trigger, pc, slot, lap, link);
      if (live_link)
        text = {text, $sformatf(" links %0d stale %0d match %0d at %0d, %0d candidates",
                                links, stale, matched, match_at, candidates.size())};
      return text;
    endfunction
  endclass

  class pf_model;
    bit train_en;
    bit walk_en;
    bit issue_en;
    int depth;
    int degree;

    bit          way_valid [SETS][WAYS];
    logic [7:0]  way_tag   [SETS][WAYS];
    logic [10:0] way_head  [SETS][WAYS];
    logic [11:0] way_epoch [SETS][WAYS];

    line_t       ring_line    [RING_ENTRIES];
    logic [10:0] ring_link    [RING_ENTRIES];
    logic [6:0]  ring_epoch   [RING_ENTRIES];
    bit          ring_written [RING_ENTRIES];

    logic [10:0] slot;
    logic [11:0] lap;

    function new();
      foreach (ring_written[i])
        ring_written[i] = 0;
      reset();
    endfunction

    // The ring is not cleared by rst_l2_n, but nothing written before the reset
    // can be reached after it.
    function void reset();
      train_en = 1;
      walk_en = 1;
      issue_en = 1;
      depth = MAX_DEPTH;
      degree = MAX_DEGREE;
      foreach (way_valid[set, way]) begin
        way_valid[set][way] = 0;
        way_tag[set][way] = '0;
        way_head[set][way] = '0;
        way_epoch[set][way] = '0;
      end
      foreach (ring_written[i])
        ring_written[i] = 0;
      slot = '0;
      lap = '0;
    endfunction

    // Register writes
    static function int clamp_depth(logic [31:0] data);
      if (data[7:0] == 0)
        return 1;
      if (data[7:0] > MAX_DEPTH)
        return MAX_DEPTH;
      return int'(data[7:0]);
    endfunction

    static function int clamp_degree(logic [31:0] data);
      if (data[7:0] == 0)
        return 1;
      if (data[7:0] > MAX_DEGREE)
        return MAX_DEGREE;
      return int'(data[7:0]);
    endfunction

    function void write_ctrl(logic [31:0] data);
      train_en = data[0];
      walk_en = data[1];
      issue_en = data[2];
    endfunction

    function logic [31:0] ctrl_value();
      return {29'd0, issue_en, walk_en, train_en};
    endfunction

    static function logic [7:0] set_of(logic [15:0] pc);
      return pc[7:0] ^ pc[15:8];
    endfunction

    static function int bank_of(logic [10:0] index);
      return int'(index[2:0] ^ index[5:3]);
    endfunction

    static function bit head_live(logic [10:0] head, logic [11:0] epoch,
                                  logic [10:0] new_slot, logic [11:0] new_lap);
      if (epoch == new_lap && head < new_slot)
        return 1;
      if (epoch == new_lap - 12'd1 && head > new_slot)
        return 1;
      return 0;
    endfunction

    static function logic [15:0] delta(line_t newer, line_t older);
      logic signed [47:0] difference;
      difference = $signed({2'b00, newer}) - $signed({2'b00, older});
      if (difference >= -48'sd32767 && difference <= 48'sd32767)
        return difference[15:0];
      return DELTA_CODE;
    endfunction

    // Index lookup, index write and history insert of one accepted event
    function pf_walk train(line_t line, logic [15:0] pc);
      pf_walk result;
      logic [7:0] set;
      logic [7:0] tag;
      int hit_way;
      int target_way;
      bit live [WAYS];
      int oldest_age;
      int age;

      result = new();
      result.trigger = line;
      result.pc = pc;
      result.trained = train_en;
      result.walk_enabled = walk_en;
      result.issue_enabled = issue_en;
      result.depth = depth;
      result.degree = degree;
      if (!train_en)
        return result;

      set = set_of(pc);
      tag = pc[15:8];

      // lookup
      hit_way = -1;
      for (int way = 0; way < WAYS; way++) begin
        live[way] = way_valid[set][way] && head_live(way_head[set][way], way_epoch[set][way], slot, lap);
        if (hit_way < 0 && way_valid[set][way] && way_tag[set][way] == tag)
          hit_way = way;
      end

      // victim
      target_way = hit_way;
      if (target_way < 0) begin
        for (int way = 0; way < WAYS; way++)
          if (target_way < 0 && !live[way])
            target_way = way;
      end
      if (target_way < 0) begin
        oldest_age = -1;
        for (int way = 0; way < WAYS; way++) begin
          age = int'(11'(slot - way_head[set][way]));
          if (age > oldest_age) begin
            oldest_age = age;
            target_way = way;
          end
        end
      end

      result.slot = slot;
      result.lap = lap;
      result.link = (hit_way >= 0 && live[hit_way]) ? way_head[set][hit_way] : slot;
      result.live_link = result.link != slot;

      // index write
      for (int way = 0; way < WAYS; way++) begin
        if (way == target_way) begin
          way_valid[set][way] = 1;
          way_tag[set][way] = tag;
          way_head[set][way] = slot;
          way_epoch[set][way] = lap;
        end else if (way_valid[set][way] && !live[way]) begin
          way_valid[set][way] = 0;
          way_tag[set][way] = '0;
          way_head[set][way] = '0;
          way_epoch[set][way] = '0;
        end
      end

      // history insert
      ring_line[slot] = line;
      ring_link[slot] = result.link;
      ring_epoch[slot] = lap[6:0];
      ring_written[slot] = 1;

      slot = slot + 11'd1;
      if (slot == 0)
        lap = lap + 12'd1;

      if (result.live_link)
        walk(result, depth, degree);
      return result;
    endfunction

    // Walk of an event just trained, under the given limits. Called again with
    // other limits before the next event to get the alternative outcome.
    function void walk(pf_walk result, int depth_limit, int degree_limit);
      line_t previous;
      line_t page_line;
      logic [10:0] current;
      logic [6:0] current_epoch;
      logic [10:0] target;
      logic [6:0] expected;
      logic signed [15:0] deltas [1:MAX_DEPTH];
      int n;

      result.depth = depth_limit;
      result.degree = degree_limit;
      result.links = 0;
      result.stale = 0;
      result.matched = 0;
      result.match_at = 0;
      result.follow_count = 0;
      result.candidates.delete();
      result.near_wrap = 0;

      previous = result.trigger;
      current = result.slot;
      current_epoch = result.lap[6:0];
      target = result.link;
      n = 0;

      forever begin
        expected = (target < current) ? current_epoch : current_epoch - 7'd1;
        if (!ring_written[target])
          $fatal(1, "pf_model: walk of slot %0d reached entry %0d, never written", result.slot, target);
        if (int'(11'(target - result.slot)) >= 1 && int'(11'(target - result.slot)) <= WRAP_GUARD)
          result.near_wrap = 1;
        if (ring_epoch[target] != expected) begin
          result.stale = 1;
          break;
        end

        n++;
        result.links++;
        deltas[n] = delta(previous, ring_line[target]);
        previous = ring_line[target];

        if (n >= 3 && deltas[n - 1] == deltas[1] && deltas[n] == deltas[2] &&
            deltas[1] != DELTA_CODE && deltas[2] != DELTA_CODE) begin
          result.matched = 1;
          result.match_at = n;
          break;
        end
        if (n == depth_limit)
          break;
        if (ring_link[target] == target)
          break;

        current = target;
        current_epoch = ring_epoch[target];
        target = ring_link[target];
      end

      if (!result.matched)
        return;

      // deltas that followed the older pair, oldest first
      result.follow_count = (result.match_at - 2 < MAX_DEGREE) ? result.match_at - 2 : MAX_DEGREE;
      for (int k = 1; k <= result.follow_count; k++)
        result.follow[k - 1] = deltas[result.match_at - 1 - k];

      if (!result.issue_enabled)
        return;
      page_line = result.trigger;
      for (int k = 1; k <= degree_limit; k++) begin
        page_line = page_line + {{30{result.follow[(k - 1) % result.follow_count][15]}},
                                 result.follow[(k - 1) % result.follow_count]};
        if (page_line[45:6] != result.trigger[45:6])
          break;
        result.candidates.push_back(page_line);
      end
    endfunction
  endclass

endpackage
