// Prefetch port and counter checker of the greenstone-pf testbench.
//
// What is exact and what is a property:
// * Exact in every run: the index and ring update and the link of every
//   accepted event (in the model), the EVENTS and PREFETCHES counters against
//   the port counts, no prefetch equal to one of the 32 before it, and the
//   handshake rules at both ports.
// * Exact in exact mode, which the tests use only with widely spaced events so
//   that a walker is always free and walks do not overlap in time: whether each
//   event walks, its links, stale link and match, the candidates after the
//   filter and the full issue queue (never full while pf_ready is held high,
//   not draining while it is held low), hence the prefetch sequence, and the
//   WALKS, LINKS, STALE, MATCHES, FILTER_HITS and QUEUE_DROPS counters. Walks
//   within one group (started together on purpose) may interleave at replay,
//   each in its own order. Their filter outcome is worked out for every order
//   in which replay can take them. Where the orders disagree (a candidate near
//   the filter's oldest entry), that group's prefetches become a property
//   check and the filter and drop counters a bound.
// * Property in the other runs (dense traffic, where walker allocation and bank
//   arbitration decide which events walk): every prefetch is a candidate of some
//   walk the model allows, after the earlier prefetches of that walk, and the
//   model-derived counters stay within their upper bounds.
// * A walk that can meet the insert overwriting one of its entries may end
//   stale there instead, so its prefetches are optional and its counts bounded.
// * A walk that starts around a live register write may see the old or the
//   new value of each limit and enable, in any mix. In exact mode only the
//   counters on which those outcomes disagree become a range, and the walk's
//   prefetches become optional.
package pf_checker_pkg;
  import pf_model_pkg::*;

  typedef enum int {
    EVENTS = 0, WALKS, LINKS, STALE, MATCHES, PREFETCHES, FILTER_HITS, QUEUE_DROPS, CONFLICTS
  } counter_t;

  localparam int COUNTERS = 9;
  localparam int EXPIRY_CYCLES = 400;

  class pf_expect;
    pf_walk walk;
    line_t lines [$];
    int cursor;
    bit required;
    int group;
    int ready_cycles;
  endclass

  class pf_checker;
    pf_expect pending [$];
    line_t history [$];
    line_t history_window [$];
    int errors;
    longint accepted_total;
    int group_count;
    pf_walk open_walks [$];
    int open_group;
    int open_age;
    int ambiguous_groups;
    int ambiguous_walks;
    // pf_ready held high: replay adds at most one candidate a cycle and the
    // port takes one, so the queue never fills
    bit port_open;
    bit debug;

    // model-derived counters since their last clear: expected, or a range
    longint expected_count [COUNTERS];
    longint low_count [COUNTERS];
    longint bound_count [COUNTERS];
    bit exact_count [COUNTERS];

    function new();
      errors = 0;
      ambiguous_groups = 0;
      ambiguous_walks = 0;
      reset();
    endfunction

    function void reset();
      pending.delete();
      history.delete();
      history_window.delete();
      accepted_total = 0;
      group_count = 0;
      open_walks.delete();
      open_group = 0;
      open_age = 0;
      for (int i = 0; i < COUNTERS; i++)
        clear_counter(i);
    endfunction

    function void clear_counter(int index);
      expected_count[index] = 0;
      low_count[index] = 0;
      bound_count[index] = 0;
      exact_count[index] = 1;
    endfunction

    function void fail(string text);
      errors++;
      $display("BENCH FAIL: %s", text);
    endfunction

    function int new_group();
      group_count++;
      return group_count;
    endfunction

    function bit in_filter(line_t line, const ref line_t window [$]);
      foreach (window[i])
        if (window[i] == line)
          return 1;
      return 0;
    endfunction

    function int required_pending();
      int count;
      count = 0;
      foreach (pending[i])
        if (pending[i].required)
          count += pending[i].lines.size() - pending[i].cursor;
      return count;
    endfunction

    function void add_counts(pf_walk walk, bit exact, int filter_hits, int queue_drops);
      int walked;
      walked = walk.walks();
      if (exact) begin
        expected_count[WALKS] += walked;
        expected_count[LINKS] += walked ? walk.links : 0;
        expected_count[STALE] += walked ? walk.stale : 0;
        expected_count[MATCHES] += walked ? walk.matched : 0;
        expected_count[FILTER_HITS] += filter_hits;
        expected_count[QUEUE_DROPS] += queue_drops;
        low_count[WALKS] += walked;
        low_count[LINKS] += walked ? walk.links : 0;
        low_count[STALE] += walked ? walk.stale : 0;
        low_count[MATCHES] += walked ? walk.matched : 0;
        low_count[FILTER_HITS] += filter_hits;
        low_count[QUEUE_DROPS] += queue_drops;
      end else begin
        exact_count[WALKS] = 0;
        exact_count[LINKS] = 0;
        exact_count[STALE] = 0;
        exact_count[MATCHES] = 0;
        exact_count[FILTER_HITS] = 0;
        exact_count[QUEUE_DROPS] = 0;
      end
      bound_count[WALKS] += walked;
      bound_count[LINKS] += walked ? walk.links : 0;
      bound_count[STALE] += walked ? 1 : 0;
      bound_count[MATCHES] += walked ? walk.matched : 0;
      bound_count[FILTER_HITS] += walked ? walk.candidates.size() : 0;
      bound_count[QUEUE_DROPS] += walked ? walk.candidates.size() : 0;
    endfunction

    // The filter as replay finds it once every earlier accepted candidate is
    // in, and the queue occupancy with it
    function void filter_state(ref line_t window [$], ref int occupancy);
      window = history_window;
      occupancy = 0;
      foreach (pending[i])
        if (pending[i].required)
          for (int k = pending[i].cursor; k < pending[i].lines.size(); k++) begin
            window.push_back(pending[i].lines[k]);
            occupancy++;
          end
      while (window.size() > FILTER_ENTRIES)
        void'(window.pop_front());
      if (port_open)
        occupancy = 0;
    endfunction

    // one walk's candidates through the filter and queue
    function void replay_walk(pf_walk walk, ref line_t window [$], ref int occupancy,
                              ref line_t issued [$], ref int filter_hits, ref int queue_drops);
      issued.delete();
      filter_hits = 0;
      queue_drops = 0;
      if (!walk.walks())
        return;
      foreach (walk.candidates[k]) begin
        if (in_filter(walk.candidates[k], window))
          filter_hits++;
        else if (occupancy >= QUEUE_ENTRIES)
          queue_drops++;
        else begin
          issued.push_back(walk.candidates[k]);
          window.push_back(walk.candidates[k]);
          if (window.size() > FILTER_ENTRIES)
            void'(window.pop_front());
          if (!port_open)
            occupancy++;
        end
      end
    endfunction

    function bit same_outcome(pf_walk a, pf_walk b);
      if (a.walks() != b.walks())
        return 0;
      if (!a.walks())
        return 1;
      return a.links == b.links && a.stale == b.stale && a.matched == b.matched && same_lines(a.candidates, b.candidates);
    endfunction

    function longint walk_count(pf_walk walk, int index);
      if (!walk.walks())
        return 0;
      case (index)
        WALKS: return 1;
        LINKS: return walk.links;
        STALE: return walk.stale;
        MATCHES: return walk.matched;
        default: return walk.candidates.size();
      endcase
    endfunction

    // An exact-mode walk with several possible outcomes: each counter gets
    // the range over them and stays exact where they agree
    function void add_variant_counts(pf_walk walk, pf_walk variants [$]);
      longint low;
      longint high;
      longint value;
      for (int index = WALKS; index <= QUEUE_DROPS; index++) begin
        if (index == PREFETCHES)
          continue;
        low = walk_count(walk, index);
        high = low;
        foreach (variants[i]) begin
          value = walk_count(variants[i], index);
          low = (value < low) ? value : low;
          high = (value > high) ? value : high;
        end
        // filter and queue outcomes need the candidates, which differ
        if (index == FILTER_HITS || index == QUEUE_DROPS)
          low = 0;
        expected_count[index] += low;
        low_count[index] += low;
        bound_count[index] += high;
        if (low != high)
          exact_count[index] = 0;
      end
    endfunction

    function void add_required(pf_walk walk, line_t issued [$], int group);
      pf_expect expect_entry;
      if (issued.size() == 0)
        return;
      expect_entry = new();
      expect_entry.walk = walk;
      expect_entry.lines = issued;
      expect_entry.cursor = 0;
      expect_entry.required = 1;
      expect_entry.group = group;
      expect_entry.ready_cycles = 0;
      pending.push_back(expect_entry);
    endfunction

    // One accepted event. Exact events outside a group go through the filter
    // at once, a group's once all of it has arrived.
    function void on_event(pf_walk walk, bit exact, int group, pf_walk alternatives [$]);
      line_t window [$];
      line_t issued [$];
      int occupancy;
      int filter_hits;
      int queue_drops;
      pf_walk variants [$];

      foreach (alternatives[i])
        if (!same_outcome(walk, alternatives[i]))
          variants.push_back(alternatives[i]);
      if (walk.near_wrap)
        exact = 0;
      foreach (variants[i])
        if (variants[i].near_wrap)
          exact = 0;
      if (open_group != 0 && group != open_group)
        resolve_group();

      if (!exact) begin
        add_counts(walk, 0, 0, 0);
        foreach (variants[i])
          add_counts(variants[i], 0, 0, 0);
        add_possible(walk);
        foreach (variants[i])
          add_possible(variants[i]);
        return;
      end

      if (variants.size() > 0) begin
        ambiguous_walks++;
        add_variant_counts(walk, variants);
        add_possible(walk);
        foreach (variants[i])
          add_possible(variants[i]);
        return;
      end

      if (group != 0) begin
        open_group = group;
        open_age = 0;
        open_walks.push_back(walk);
        return;
      end

      filter_state(window, occupancy);
      replay_walk(walk, window, occupancy, issued, filter_hits, queue_drops);
      add_required(walk, issued, new_group());
      add_counts(walk, 1, filter_hits, queue_drops);
    endfunction

    function bit same_lines(line_t a [$], line_t b [$]);
      if (a.size() != b.size())
        return 0;
      foreach (a[i])
        if (a[i] != b[i])
          return 0;
      return 1;
    endfunction

    // every order in which replay can take the group's walks
    function void resolve_group();
      line_t base_window [$];
      line_t window [$];
      line_t issued [$];
      line_t first_issued [$][$];
      int first_hits [$];
      int first_drops [$];
      int base_occupancy;
      int occupancy;
      int filter_hits;
      int queue_drops;
      int order [$];
      int size;
      bit agree;
      bit first;
      int i;
      int j;
      int swap;

      if (open_group == 0)
        return;
      size = open_walks.size();
      filter_state(base_window, base_occupancy);
      for (int k = 0; k < size; k++) begin
        order.push_back(k);
        first_issued.push_back(issued);
        first_hits.push_back(0);
        first_drops.push_back(0);
      end

      agree = 1;
      first = 1;
      forever begin
        window = base_window;
        occupancy = base_occupancy;
        foreach (order[k]) begin
          replay_walk(open_walks[order[k]], window, occupancy, issued, filter_hits, queue_drops);
          if (first) begin
            first_issued[order[k]] = issued;
            first_hits[order[k]] = filter_hits;
            first_drops[order[k]] = queue_drops;
          end else if (!same_lines(issued, first_issued[order[k]]) || filter_hits != first_hits[order[k]] ||
                       queue_drops != first_drops[order[k]]) begin
            agree = 0;
          end
        end
        first = 0;
        if (!agree)
          break;
        // next permutation in lexical order
        i = size - 2;
        while (i >= 0 && order[i] > order[i + 1])
          i--;
        if (i < 0)
          break;
        j = size - 1;
        while (order[j] < order[i])
          j--;
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
        for (int low = i + 1, high = size - 1; low < high; low++, high--) begin
          swap = order[low];
          order[low] = order[high];
          order[high] = swap;
        end
      end

      foreach (open_walks[k]) begin
        if (agree) begin
          add_required(open_walks[k], first_issued[k], open_group);
          add_counts(open_walks[k], 1, first_hits[k], first_drops[k]);
        end else begin
          add_counts(open_walks[k], 1, 0, 0);
          add_possible(open_walks[k]);
        end
      end
      if (!agree) begin
        if (debug)
          foreach (open_walks[k])
            $display("ambiguous group %0d: %s", open_group, open_walks[k].describe());
        ambiguous_groups++;
        exact_count[FILTER_HITS] = 0;
        exact_count[QUEUE_DROPS] = 0;
        bound_count[FILTER_HITS] += 4 * size;
        bound_count[QUEUE_DROPS] += 4 * size;
      end
      open_walks.delete();
      open_group = 0;
    endfunction

    function void add_possible(pf_walk walk);
      pf_expect expect_entry;
      if (!walk.walks() || walk.candidates.size() == 0)
        return;
      expect_entry = new();
      expect_entry.walk = walk;
      expect_entry.lines = walk.candidates;
      expect_entry.cursor = 0;
      expect_entry.required = 0;
      expect_entry.group = 0;
      expect_entry.ready_cycles = 0;
      pending.push_back(expect_entry);
    endfunction

    // One prefetch transfer at the port
    function void on_prefetch(line_t line, longint cycle);
      int oldest_group;
      int chosen;
      int best_skip;

      resolve_group();
      if (in_filter(line, history_window))
        fail($sformatf("cycle %0d: prefetch %h repeats one of the last %0d prefetches", cycle, line, FILTER_ENTRIES));

      // required walks: the next line of a walk in the oldest open group
      oldest_group = -1;
      foreach (pending[i])
        if (pending[i].required && pending[i].cursor < pending[i].lines.size()) begin
          oldest_group = pending[i].group;
          break;
        end
      chosen = -1;
      if (oldest_group >= 0)
        foreach (pending[i])
          if (chosen < 0 && pending[i].required && pending[i].group == oldest_group &&
              pending[i].cursor < pending[i].lines.size() && pending[i].lines[pending[i].cursor] == line)
            chosen = i;
      if (chosen >= 0) begin
        pending[chosen].cursor++;
      end else begin
        // optional walks: a later line of the walk, fewest skipped, oldest first
        best_skip = 1 << 30;
        foreach (pending[i])
          if (!pending[i].required)
            for (int k = pending[i].cursor; k < pending[i].lines.size(); k++)
              if (pending[i].lines[k] == line && k - pending[i].cursor < best_skip) begin
                best_skip = k - pending[i].cursor;
                chosen = i;
              end
        if (chosen >= 0) begin
          for (int k = pending[chosen].cursor; k < pending[chosen].lines.size(); k++)
            if (pending[chosen].lines[k] == line) begin
              pending[chosen].cursor = k + 1;
              break;
            end
        end else if (oldest_group >= 0) begin
          fail($sformatf("cycle %0d: prefetch %h, expected %s", cycle, line, expected_heads(oldest_group)));
        end else begin
          fail($sformatf("cycle %0d: prefetch %h is no candidate of any walk", cycle, line));
        end
      end

      history.push_back(line);
      history_window.push_back(line);
      if (history_window.size() > FILTER_ENTRIES)
        void'(history_window.pop_front());
      accepted_total++;
      prune();
    endfunction

    function string expected_heads(int group);
      string text;
      text = "";
      foreach (pending[i])
        if (pending[i].required && pending[i].group == group && pending[i].cursor < pending[i].lines.size())
          text = {text, $sformatf("%h (of %s) ", pending[i].lines[pending[i].cursor], pending[i].walk.describe())};
      return text;
    endfunction

    function void prune();
      for (int i = pending.size() - 1; i >= 0; i--)
        if (pending[i].cursor >= pending[i].lines.size() ||
            (!pending[i].required && pending[i].ready_cycles > EXPIRY_CYCLES))
          pending.delete(i);
    endfunction

    // One clk_l2 cycle, to age optional walks
    function void tick(bit pf_ready);
      if (open_group != 0) begin
        open_age++;
        if (open_age > 8)
          resolve_group();
      end
      if (!pf_ready)
        return;
      foreach (pending[i])
        pending[i].ready_cycles++;
      if (pending.size() > 0 && pending[0].ready_cycles > EXPIRY_CYCLES)
        prune();
    endfunction

    // Every required prefetch must have appeared
    function void expect_drained(string where);
      resolve_group();
      foreach (pending[i])
        if (pending[i].required && pending[i].cursor < pending[i].lines.size()) begin
          fail($sformatf("%s: %0d prefetches missing, next %h, of %s", where,
                         pending[i].lines.size() - pending[i].cursor,
                         pending[i].lines[pending[i].cursor], pending[i].walk.describe()));
        end
      for (int i = pending.size() - 1; i >= 0; i--)
        if (pending[i].required)
          pending.delete(i);
    endfunction

    // A counter read through AHB, for the model-derived counters
    function void check_counter(int index, logic [31:0] value, string name, longint cycle);
      resolve_group();
      if (exact_count[index]) begin
        if (value != 32'(expected_count[index]))
          fail($sformatf("cycle %0d: %s reads %0d, expected %0d", cycle, name, value, expected_count[index]));
      end else if (index != CONFLICTS && longint'(value) > bound_count[index]) begin
        fail($sformatf("cycle %0d: %s reads %0d, above its bound %0d", cycle, name, value, bound_count[index]));
      end else if (longint'(value) < low_count[index]) begin
        fail($sformatf("cycle %0d: %s reads %0d, below its bound %0d", cycle, name, value, low_count[index]));
      end
    endfunction
  endclass

endpackage
