// Reference model of the journal engine and the remote site, used by the testbench as its checker
`timescale 1ns/1ps

package journal_model;

  localparam int SLOTS      = 512;
  localparam int MAX_GROUPS = 64;
  localparam int SETS       = 256;
  localparam int WAYS       = 8;

  localparam int DEC_NEW      = 0;
  localparam int DEC_ADD      = 1;
  localparam int DEC_COALESCE = 2;

  localparam int CMD_WRITE = 0;
  localparam int CMD_CLOSE = 1;

  localparam int KIND_RECORD  = 0;
  localparam int KIND_LAST    = 1;
  localparam int KIND_COMMIT  = 2;
  localparam int KIND_MARKER  = 3;

  // A slot whose commit was taken is counted as possibly still held for this
  // many clk cycles, plus two per record, when judging whether the store could
  // have been full. Freeing goes through the commit-count synchronizer.
  localparam int FREE_GRACE = 300;

  // Region and set arithmetic

  function automatic logic [7:0] fold(logic [29:0] tag);
    return tag[7:0] ^ tag[15:8] ^ tag[23:16] ^ {2'b00, tag[29:24]};
  endfunction

  function automatic logic [7:0] set_of(logic [37:0] region);
    return region[7:0] ^ fold(region[37:8]);
  endfunction

  function automatic logic [37:0] region_at(logic [29:0] tag, logic [7:0] set);
    return {tag, set ^ fold(tag)};
  endfunction

  function automatic logic [41:0] sector_at(logic [29:0] tag, logic [7:0] set, int sector);
    return {region_at(tag, set), 4'(sector)};
  endfunction

  // Command words

  function automatic logic [127:0] write_word(logic [41:0] lba, int count, int group, logic [31:0] dram);
    logic [127:0] w;
    w = '0;
    w[127:124] = 4'd1;
    w[41:0]    = lba;
    w[50:42]   = 9'(count - 1);
    w[56:51]   = 6'(group);
    w[88:57]   = dram;
    return w;
  endfunction

  function automatic logic [127:0] setup_word(int group, bit enable, int limit);
    logic [127:0] w;
    w = '0;
    w[127:124] = 4'd2;
    w[123:120] = 4'd0;
    w[5:0]     = 6'(group);
    w[8]       = enable;
    w[24:16]   = 9'(limit);
    return w;
  endfunction

  function automatic logic [127:0] close_word(int group);
    logic [127:0] w;
    w = '0;
    w[127:124] = 4'd2;
    w[123:120] = 4'd1;
    w[5:0]     = 6'(group);
    return w;
  endfunction

  function automatic logic [127:0] clear_word(logic [7:0] mask);
    logic [127:0] w;
    w = '0;
    w[127:124] = 4'd2;
    w[123:120] = 4'd2;
    w[7:0]     = mask;
    return w;
  endfunction

  function automatic logic [31:0] completion_of(logic [127:0] journal, int status);
    logic [31:0] c;
    c = '0;
    c[8:0]   = journal[94:86];
    c[14:9]  = journal[83:78];
    c[16:15] = journal[85:84];
    c[20:17] = journal[98:95];
    c[23:21] = 3'(status);
    return c;
  endfunction

  typedef int group_list_t[$];

  typedef class Epoch;

  class Record;
    logic [41:0] lba;
    int          count;
    logic [31:0] dram;
    int          group;
    int          epoch;
    int          slot;
    bit          live;
    bit          outstanding;
    bit          completed;
  endclass

  class Epoch;
    int      group;
    int      value;
    int      seq;
    int      era;
    longint  first_cycle;
    Record   records[$];
    bit      closed;
    bit      taken;
    Record   last_writer[longint];

    function new(int group, int value, int era);
      this.group = group;
      this.value = value;
      this.era   = era;
    endfunction

    function int live_count();
      int n;
      n = 0;
      foreach (records[i]) begin
        if (records[i].live) n++;
      end
      return n;
    endfunction

    function bit all_completed();
      foreach (records[i]) begin
        if (!records[i].completed) return 0;
      end
      return 1;
    endfunction

    function Record find_slot(int slot);
      foreach (records[i]) begin
        if (records[i].slot == slot) return records[i];
      end
      return null;
    endfunction

    // Final value of every sector, as the primary holds it at this epoch's end
    function void seal();
      foreach (records[i]) begin
        for (int s = 0; s < records[i].count; s++) begin
          last_writer[longint'(records[i].lba) + s] = records[i];
        end
      end
    endfunction
  endclass

  class Entry;
    logic [15:0] mask;
    Record       writers[$];
  endclass

  class Group;
    int      epoch;
    int      next_seq;
    Epoch    open;
    Entry    entries[logic [37:0]];
    Epoch    closed[$];
    Epoch    taken[$];
    string   commits;

    function new(int index, int era);
      epoch    = 0;
      next_seq = 0;
      open     = new(index, 0, era);
      commits  = "";
    endfunction
  endclass

  class Command;
    int          id;
    int          kind;
    int          group;
    int          limit;
    logic [41:0] op_lba[$];
    int          op_count[$];
    logic [31:0] op_dram[$];
    int          epoch;
    int          next_op;
    bit          closed_early;
    int          first_epoch;
  endclass

  class Eviction;
    int set;
    int candidates[$];
  endclass

  // Remote site: applies an epoch only at its commit
  class RemoteSite;
    Record       partial[$];
    int          part_group;
    int          part_value;
    Epoch        part_epoch;
    int          wanted[MAX_GROUPS];
    logic [31:0] image[longint];
    int          applied;
    int          repeats;
    int          dropped_partials;

    function void drop_partial();
      if (partial.size() > 0) dropped_partials++;
      partial.delete();
      part_epoch = null;
    endfunction

    function void restart();
      drop_partial();
      foreach (wanted[i]) wanted[i] = 0;
    endfunction

    // Returns an empty string when the applied state matches the primary's
    function string apply(Epoch ep);
      bit written[longint];
      longint key;
      foreach (partial[i]) begin
        for (int s = 0; s < partial[i].count; s++) begin
          key = (longint'(ep.group) << 42) | (longint'(partial[i].lba) + s);
          if (written.exists(key)) begin
            return $sformatf("live records of group %0d sequence %0d overlap at sector %0h",
                             ep.group, ep.seq, longint'(partial[i].lba) + s);
          end
          written[key] = 1'b1;
          image[key]   = partial[i].dram + 32'(s);
        end
      end
      foreach (ep.last_writer[sector]) begin
        Record r;
        logic [31:0] want;
        r    = ep.last_writer[sector];
        key  = (longint'(ep.group) << 42) | sector;
        want = r.dram + 32'(sector - longint'(r.lba));
        if (!image.exists(key) || image[key] != want) begin
          return $sformatf("remote sector %0h of group %0d differs from the primary after sequence %0d",
                           sector, ep.group, ep.seq);
        end
      end
      applied++;
      return "";
    endfunction
  endclass

  class JournalModel;
    int          num_groups;
    Group        groups[MAX_GROUPS];
    bit          enabled[MAX_GROUPS];
    int          limit[MAX_GROUPS];
    Command      commands[$];
    int          next_id;
    int          generation;
    int          era;
    Record       slot_owner[SLOTS];
    int          set_count[SETS];
    int          set_group_count[SETS][MAX_GROUPS];
    Eviction     evictions[$];
    int          not_taken[MAX_GROUPS];
    int          pending_total;
    int          groups_over;
    int          occupied;
    longint      freed_cycle[$];
    int          freed_count[$];
    longint      last_full_cycle;
    logic [7:0]  err_expected;
    logic [7:0]  err_recent_clear;
    bit          need_marker;
    bit          marker_last;
    bit          marker_again;
    Epoch        old_closed[MAX_GROUPS][$];
    RemoteSite   remote;
    int          error_count;
    string       first_error;

    // Observations, for directed checks and figures
    string       outcome[int];
    int          forced_group[$];
    string       forced_reason[$];
    int          rotation_last;
    longint      journal_words;
    longint      link_words;
    longint      markers;
    longint      marker_repeats;
    longint      stale_completions;

    function new(int num_groups);
      this.num_groups = num_groups;
      remote          = new();
      generation      = 0;
      era             = 0;
      next_id         = 0;
      clk_reset(1'b1);
    endfunction

    function void fail(string text);
      error_count++;
      if (error_count == 1) first_error = text;
      if (error_count <= 5) $display("model: %s", text);
    endfunction

    // Resets

    function void clk_reset(bit together);
      bit waiting[MAX_GROUPS];
      // close packets that the engine may have taken before the reset, so
      // that their epochs are known if they still leave on the link
      foreach (commands[i]) begin
        if (commands[i].kind == CMD_WRITE) begin
          waiting[commands[i].group] = 1'b1;
        end else if (!waiting[commands[i].group]) begin
          close_group(commands[i].group, "packet");
        end
      end
      era++;
      if (together) begin
        generation = 0;
      end else begin
        generation = (generation + 1) % 16;
      end
      for (int g = 0; g < MAX_GROUPS; g++) begin
        old_closed[g].delete();
        if (groups[g] != null) begin
          for (int i = 0; i < groups[g].closed.size(); i++) old_closed[g].push_back(groups[g].closed[i]);
        end
        groups[g]       = new(g, era);
        enabled[g]      = 1'b1;
        limit[g]        = 0;
        not_taken[g]    = 0;
      end
      commands.delete();
      foreach (slot_owner[i]) slot_owner[i] = null;
      foreach (set_count[s]) begin
        set_count[s] = 0;
        for (int g = 0; g < MAX_GROUPS; g++) set_group_count[s][g] = 0;
      end
      evictions.delete();
      pending_total    = 0;
      groups_over      = 0;
      occupied         = 0;
      last_full_cycle  = -1;
      freed_cycle.delete();
      freed_count.delete();
      err_expected     = '0;
      err_recent_clear = '0;
      need_marker      = 1'b1;
      marker_last      = 1'b0;
      marker_again     = 1'b0;
      rotation_last    = -1;
    endfunction

    // A marker that the link took just before its reset may not have been counted back, and is
    // then sent again first. No epoch follows a marker before it is counted back, so a marker
    // may come again only while it is still the last word and a link reset has come since.
    function void link_reset();
      remote.drop_partial();
      if (marker_last) marker_again = 1'b1;
    endfunction

    // Command stream, in acceptance order

    function void command_accepted(logic [127:0] w);
      int id;
      int g;
      id = next_id++;
      case (w[127:124])
        4'd1: begin
          g = int'(w[56:51]);
          if (g >= num_groups || !enabled[g]) begin
            err_expected[1] = 1'b1;
            if (g >= num_groups) err_expected[5] = 1'b1;
            outcome[id] = "dropped";
          end else begin
            Command c;
            longint first;
            longint last;
            c          = new();
            c.id       = id;
            c.kind     = CMD_WRITE;
            c.group    = g;
            c.limit    = limit[g];
            c.next_op  = 0;
            first      = longint'(w[41:0]);
            last       = first + longint'(w[50:42]);
            for (longint r = first >> 4; r <= last >> 4; r++) begin
              longint low;
              longint high;
              low  = (r == first >> 4) ? first : r << 4;
              high = (r == last >> 4) ? last : (r << 4) + 15;
              c.op_lba.push_back(42'(low));
              c.op_count.push_back(int'(high - low + 1));
              c.op_dram.push_back(w[88:57] + 32'(low - first));
            end
            commands.push_back(c);
            outcome[id] = "";
          end
        end
        4'd2: begin
          g = int'(w[5:0]);
          case (w[123:120])
            4'd0: begin
              if (g >= num_groups) begin
                err_expected[1] = 1'b1;
                err_expected[5] = 1'b1;
              end else begin
                enabled[g] = w[8];
                limit[g]   = int'(w[24:16]);
              end
            end
            4'd1: begin
              if (g >= num_groups) begin
                err_expected[1] = 1'b1;
                err_expected[5] = 1'b1;
              end else begin
                Command c;
                c          = new();
                c.id       = id;
                c.kind     = CMD_CLOSE;
                c.group    = g;
                commands.push_back(c);
              end
            end
            4'd2: begin
              err_recent_clear = err_recent_clear | (err_expected & w[7:0]);
              err_expected     = err_expected & ~w[7:0];
            end
            default: err_expected[0] = 1'b1;
          endcase
        end
        default: err_expected[0] = 1'b1;
      endcase
    endfunction

    // Epoch bookkeeping

    function void close_group(int g, string reason);
      Group gs;
      Epoch ep;
      gs = groups[g];
      ep = gs.open;
      if (ep.records.size() == 0) return;
      foreach (evictions[i]) begin
        for (int j = 0; j < evictions[i].candidates.size(); j++) begin
          if (evictions[i].candidates[j] == g && reason != "evict") begin
            fail($sformatf("bench: group %0d closed (%s) while it may have been an eviction victim", g, reason));
          end
        end
      end
      ep.closed   = 1'b1;
      ep.seq      = gs.next_seq;
      gs.next_seq = (gs.next_seq + 1) % 65536;
      ep.seal();
      gs.closed.push_back(ep);
      not_taken[g]++;
      if (not_taken[g] >= 2) pending_total++;
      if (not_taken[g] == 3) groups_over++;
      foreach (gs.entries[region]) begin
        int s;
        s = int'(set_of(region));
        set_count[s]--;
        set_group_count[s][g]--;
      end
      gs.entries.delete();
      gs.epoch = (gs.epoch + 1) % 4;
      gs.open  = new(g, gs.epoch, era);
    endfunction

    function void commit_taken(Epoch ep, longint cycle);
      Group gs;
      int n;
      ep.taken = 1'b1;
      if (ep.era != era) begin
        for (int i = 0; i < old_closed[ep.group].size(); i++) begin
          if (old_closed[ep.group][i] == ep) begin
            old_closed[ep.group].delete(i);
            break;
          end
        end
        return;
      end
      gs = groups[ep.group];
      foreach (gs.closed[i]) begin
        if (gs.closed[i] == ep) begin
          gs.closed.delete(i);
          break;
        end
      end
      gs.taken.push_back(ep);
      if (gs.taken.size() > 3) void'(gs.taken.pop_front());
      if (not_taken[ep.group] == 3) groups_over--;
      if (not_taken[ep.group] >= 2) pending_total--;
      not_taken[ep.group]--;
      n = 0;
      foreach (ep.records[i]) begin
        if (slot_owner[ep.records[i].slot] == ep.records[i]) begin
          slot_owner[ep.records[i].slot] = null;
          n++;
        end
      end
      occupied -= n;
      freed_cycle.push_back(cycle + FREE_GRACE + 2 * n);
      freed_count.push_back(n);
      gs.commits = {gs.commits, $sformatf("%0d/%0d ", ep.seq, ep.live_count())};
    endfunction

    function bit store_may_be_full(longint cycle);
      int held;
      while (freed_cycle.size() > 0 && freed_cycle[0] < cycle) begin
        void'(freed_cycle.pop_front());
        void'(freed_count.pop_front());
      end
      held = occupied;
      foreach (freed_count[i]) held += freed_count[i];
      return held + waiting_regions() >= SLOTS;
    endfunction

    // A write reserves a slot for each of its regions before its first is
    // recorded, so the store is short for the largest write still waiting.
    // Sixteen slots stay the least margin.
    function int waiting_regions();
      int most;
      most = 16;
      foreach (commands[i]) begin
        if (commands[i].kind == CMD_WRITE && commands[i].next_op == 0 && commands[i].op_lba.size() > most) begin
          most = commands[i].op_lba.size();
        end
      end
      return most;
    endfunction

    function int eviction_of(int g);
      foreach (evictions[i]) begin
        for (int j = 0; j < evictions[i].candidates.size(); j++) begin
          if (evictions[i].candidates[j] == g) return i;
        end
      end
      return -1;
    endfunction

    // A close that only a full store or an eviction can explain
    function bit forced_close(int g, longint cycle, string seen);
      int e;
      if (groups[g].open.records.size() == 0) begin
        fail($sformatf("group %0d left its empty epoch %0d (%s)", g, groups[g].epoch, seen));
        return 0;
      end
      e = eviction_of(g);
      if (e >= 0) begin
        evictions.delete(e);
        forced_group.push_back(g);
        forced_reason.push_back("evict");
        close_group(g, "evict");
        return 1;
      end
      // The close may have been made well before it is seen, so a store that
      // may have been full at any time since the epoch's first record counts
      if (store_may_be_full(cycle) || last_full_cycle >= groups[g].open.first_cycle) begin
        forced_group.push_back(g);
        forced_reason.push_back("store");
        rotation_last = g;
        close_group(g, "store");
        return 1;
      end
      fail($sformatf("group %0d closed epoch %0d with no cause (%s)", g, groups[g].epoch, seen));
      return 0;
    endfunction

    // Groups that a write of this many regions closes on a full store, in order.
    // The first is the next non-empty open epoch after the group last closed
    // this way. Each is released in full before the next, and the engine goes
    // on closing while fewer slots are free than the write needs. After a reset
    // no group has been closed this way, so the first must be the only candidate.
    function group_list_t store_closes(int regions);
      group_list_t order;
      int          free;
      int          after;
      free  = SLOTS - occupied;
      after = rotation_last;
      while (free < regions) begin
        int next;
        int candidates;
        next       = -1;
        candidates = 0;
        for (int step = 1; step <= num_groups; step++) begin
          int h;
          bit taken;
          h     = (after + step + num_groups) % num_groups;
          taken = 1'b0;
          foreach (order[i]) if (order[i] == h) taken = 1'b1;
          if (!taken && groups[h].open.records.size() > 0) begin
            if (next < 0) next = h;
            candidates++;
          end
        end
        if (next < 0 || (after < 0 && candidates > 1)) begin
          order.delete();
          return order;
        end
        order.push_back(next);
        free += groups[next].open.records.size();
        after = next;
      end
      return order;
    endfunction

    // A candidate seen still open was not the victim
    function void not_victim(int g);
      int e;
      e = eviction_of(g);
      if (e < 0) return;
      for (int j = 0; j < evictions[e].candidates.size(); j++) begin
        if (evictions[e].candidates[j] == g) begin
          evictions[e].candidates.delete(j);
          break;
        end
      end
      if (evictions[e].candidates.size() == 1) begin
        int victim;
        victim = evictions[e].candidates[0];
        evictions.delete(e);
        forced_group.push_back(victim);
        forced_reason.push_back("evict");
        close_group(victim, "evict");
      end
    endfunction

    function void flush_closes();
      while (commands.size() > 0 && commands[0].kind == CMD_CLOSE) begin
        close_group(commands[0].group, "packet");
        void'(commands.pop_front());
      end
    endfunction

    // A region also finds its set full of its own group when the write's
    // earlier new regions in that set take the ways that were free
    function bit region_closes(int g, logic [41:0] lba, int count, int earlier);
      logic [37:0] region;
      logic [15:0] m;
      int s;
      region = lba[41:4];
      m      = 16'(((32'h1 << count) - 1) << lba[3:0]);
      if (groups[g].entries.exists(region)) begin
        logic [15:0] mask;
        mask = groups[g].entries[region].mask;
        return (mask & m) != 0 && (m & mask) != mask;
      end
      s = int'(set_of(region));
      return (set_count[s] >= WAYS && set_group_count[s][g] == set_count[s]) ||
             (earlier > 0 && set_group_count[s][g] + earlier >= WAYS);
    endfunction

    // Why a write closes its group's epoch before it is recorded, if it does
    function string closing_cause(Command c);
      Group gs;
      gs = groups[c.group];
      if (c.limit != 0 && gs.open.records.size() > 0 &&
          gs.open.records.size() + c.op_lba.size() > c.limit) begin
        return "limit";
      end
      foreach (c.op_lba[i]) begin
        int earlier;
        earlier = 0;
        for (int j = 0; j < i; j++) begin
          if (set_of(c.op_lba[j][41:4]) == set_of(c.op_lba[i][41:4]) && !gs.entries.exists(c.op_lba[j][41:4])) earlier++;
        end
        if (region_closes(c.group, c.op_lba[i], c.op_count[i], earlier)) return "overlap or own set full";
      end
      return "";
    endfunction

    // A queued write that may evict an entry of group v
    function bit could_evict(int v);
      foreach (commands[i]) begin
        if (commands[i].kind == CMD_WRITE && commands[i].group != v) begin
          for (int k = commands[i].next_op; k < commands[i].op_lba.size(); k++) begin
            logic [37:0] region;
            int s;
            region = commands[i].op_lba[k][41:4];
            s      = int'(set_of(region));
            if (!groups[commands[i].group].entries.exists(region) && set_count[s] >= WAYS &&
                set_group_count[s][v] > 0) begin
              return 1;
            end
          end
        end
      end
      return 0;
    endfunction

    // Closes first where the rules say so; a write closed early was already
    // handled when its old epoch showed up on the link
    function void decide_write(Command c, int seen_epoch, longint cycle);
      Group gs;
      string why;
      gs = groups[c.group];
      if (!c.closed_early) begin
        why = closing_cause(c);
        if (why != "") begin
          close_group(c.group, why);
        end else if (seen_epoch == (gs.epoch + 1) % 4) begin
          void'(forced_close(c.group, cycle, $sformatf("write %0d", c.id)));
        end else if (seen_epoch == gs.epoch) begin
          not_victim(c.group);
        end
      end
      c.epoch = groups[c.group].epoch;
    endfunction

    function int record_region(Command c, Record r);
      Group gs;
      logic [37:0] region;
      logic [15:0] m;
      int s;
      gs     = groups[c.group];
      region = r.lba[41:4];
      m      = 16'(((32'h1 << r.count) - 1) << r.lba[3:0]);
      s      = int'(set_of(region));
      if (gs.entries.exists(region)) begin
        Entry en;
        en = gs.entries[region];
        if ((en.mask & m) == 0) begin
          en.mask = en.mask | m;
          en.writers.push_back(r);
          return DEC_ADD;
        end
        if ((m & en.mask) == en.mask) begin
          foreach (en.writers[i]) en.writers[i].live = 1'b0;
          en.writers.delete();
          en.writers.push_back(r);
          en.mask = m;
          return DEC_COALESCE;
        end
        fail($sformatf("model: partial overlap inside write %0d", c.id));
        return DEC_NEW;
      end
      if (set_count[s] >= WAYS) begin
        int others[$];
        foreach (evictions[i]) begin
          if (evictions[i].set == s) fail($sformatf("bench: set %0d used again before its eviction victim was known", s));
        end
        for (int h = 0; h < MAX_GROUPS; h++) begin
          if (h != c.group && set_group_count[s][h] > 0) others.push_back(h);
        end
        if (others.size() == 1) begin
          forced_group.push_back(others[0]);
          forced_reason.push_back("evict");
          close_group(others[0], "evict");
        end else if (others.size() > 1) begin
          Eviction ev;
          ev            = new();
          ev.set        = s;
          ev.candidates = others;
          evictions.push_back(ev);
        end else begin
          fail($sformatf("model: set %0d full of group %0d at write %0d", s, c.group, c.id));
        end
      end
      begin
        Entry en;
        en      = new();
        en.mask = m;
        en.writers.push_back(r);
        gs.entries[region] = en;
        set_count[s]++;
        set_group_count[s][c.group]++;
      end
      return DEC_NEW;
    endfunction

    // Journal output

    function void journal_word(logic [127:0] w, longint cycle);
      Command c;
      Record r;
      int i;
      int slot;
      int decision;
      journal_words++;
      flush_closes();
      if (commands.size() == 0) begin
        fail($sformatf("journal word %h with no write waiting", w));
        return;
      end
      c = commands[0];
      i = c.next_op;
      if (c.next_op == 0) decide_write(c, int'(w[85:84]), cycle);
      slot       = int'(w[94:86]);
      r          = new();
      r.lba      = c.op_lba[i];
      r.count    = c.op_count[i];
      r.dram     = c.op_dram[i];
      r.group    = c.group;
      r.epoch    = c.epoch;
      r.slot     = slot;
      r.live     = 1'b1;
      r.outstanding = 1'b1;
      r.completed   = 1'b0;
      // The regions of one write share one epoch. This is checked on the
      // words themselves before the epoch is compared with the model's, so
      // that a torn write is reported as such.
      if (i == 0) begin
        c.first_epoch = int'(w[85:84]);
      end else if (int'(w[85:84]) != c.first_epoch) begin
        fail($sformatf("write %0d split across epochs: region %0d (lba %h) in epoch %0d, region 0 (lba %h) in epoch %0d",
                       c.id, i, w[41:0], w[85:84], c.op_lba[0], c.first_epoch));
      end
      decision   = record_region(c, r);
      if (groups[c.group].open.records.size() == 0) groups[c.group].open.first_cycle = cycle;
      groups[c.group].open.records.push_back(r);
      if (w[41:0] != r.lba || w[45:42] != 4'(r.count - 1) || w[77:46] != r.dram ||
          w[83:78] != 6'(r.group) || w[98:95] != 4'(generation) ||
          w[100:99] != 2'(decision) || w[127:101] != '0 ||
          ((c.op_lba.size() == 1 || i > 0) && w[85:84] != 2'(r.epoch))) begin
        fail($sformatf("journal word %h, write %0d region %0d: expected lba %h count %0d dram %h group %0d epoch %0d generation %0d decision %0d",
                       w, c.id, i, r.lba, r.count, r.dram, r.group, r.epoch, generation, decision));
      end
      if (slot_owner[slot] != null) begin
        fail($sformatf("journal word %h reuses slot %0d before the commit of its earlier record was taken", w, slot));
      end
      slot_owner[slot] = r;
      occupied++;
      if (store_may_be_full(cycle)) last_full_cycle = cycle;
      // outcome as the word gives it
      outcome[c.id] = {outcome[c.id], $sformatf("%0d%s", w[85:84], w[100:99] == 2'd0 ? "N" : w[100:99] == 2'd1 ? "A" : w[100:99] == 2'd2 ? "C" : "?")};
      c.next_op++;
      if (c.next_op == c.op_lba.size()) void'(commands.pop_front());
      if (groups_over > 0) fail($sformatf("journal word %h taken while a group held four epochs", w));
      if (pending_total > 8) fail($sformatf("journal word %h taken while %0d closed epochs were pending", w, pending_total));
    endfunction

    // Completions

    function void completion_taken(logic [31:0] d);
      Record r;
      if (int'(d[20:17]) != generation) begin
        err_expected[2] = 1'b1;
        stale_completions++;
        return;
      end
      r = slot_owner[int'(d[8:0])];
      if (r == null || !r.outstanding) begin
        err_expected[3] = 1'b1;
        return;
      end
      if (d[23:21] != 3'd0) begin
        err_expected[4] = 1'b1;
        return;
      end
      if (int'(d[14:9]) != r.group || int'(d[16:15]) != r.epoch) begin
        fail($sformatf("bench: completion %h does not echo slot %0d", d, r.slot));
      end
      r.outstanding = 1'b0;
      r.completed   = 1'b1;
    endfunction

    // Replication stream

    function Epoch find_epoch(int g, int value, int slot, bit old, longint cycle);
      if (old) begin
        for (int i = 0; i < old_closed[g].size(); i++) begin
          if (old_closed[g][i].value == value) return old_closed[g][i];
        end
        return null;
      end
      for (int i = 0; i < groups[g].closed.size(); i++) begin
        if (groups[g].closed[i].value == value) return groups[g].closed[i];
      end
      for (int i = 0; i < groups[g].taken.size(); i++) begin
        if (groups[g].taken[i].value == value && groups[g].taken[i].find_slot(slot) != null) return groups[g].taken[i];
      end
      if (groups[g].epoch == value && groups[g].open.records.size() > 0) begin
        Epoch ep;
        ep = groups[g].open;
        // the close may come from a command still on its way to the journal port
        foreach (commands[i]) begin
          if (commands[i].group == g) begin
            if (commands[i].kind == CMD_CLOSE) begin
              close_group(g, "packet");
              commands.delete(i);
              return ep;
            end
            if (commands[i].next_op == 0) begin
              string why;
              why = closing_cause(commands[i]);
              if (why != "") begin
                close_group(g, why);
                commands[i].closed_early = 1'b1;
                return ep;
              end
            end
            break;
          end
        end
        if (eviction_of(g) < 0 && could_evict(g)) begin
          forced_group.push_back(g);
          forced_reason.push_back("evict");
          close_group(g, "evict");
          return ep;
        end
        if (forced_close(g, cycle, "link")) return ep;
      end
      return null;
    endfunction

    function void link_word(logic [127:0] w, longint cycle, bit old_window);
      int kind;
      int g;
      int value;
      int slot;
      Epoch ep;
      link_words++;
      kind = int'(w[127:126]);
      if (w[125:121] != '0) fail($sformatf("link word %h has non-zero bits 125:121", w));
      if (kind == KIND_MARKER) begin
        if (w[125:0] != '0) fail($sformatf("reset marker %h has non-zero fields", w));
        if (need_marker) begin
          markers++;
        end else if (marker_again) begin
          marker_repeats++;
        end else begin
          fail($sformatf("reset marker with no clk-domain reset since the last one, and not first after a link reset that followed it"));
        end
        need_marker  = 1'b0;
        marker_last  = 1'b1;
        marker_again = 1'b0;
        remote.restart();
        for (int h = 0; h < MAX_GROUPS; h++) old_closed[h].delete();
        return;
      end
      marker_last  = 1'b0;
      marker_again = 1'b0;
      if (need_marker && !old_window) begin
        fail($sformatf("link word %h before the reset marker", w));
        return;
      end
      g     = int'(w[83:78]);
      value = int'(w[85:84]);
      slot  = int'(w[94:86]);
      if (kind == KIND_RECORD || kind == KIND_LAST) begin
        Record r;
        if (remote.partial.size() > 0 && (remote.part_group != g || remote.part_value != value)) begin
          fail($sformatf("link word %h of group %0d epoch %0d inside epoch %0d of group %0d",
                         w, g, value, remote.part_value, remote.part_group));
          return;
        end
        if (remote.partial.size() > 0) begin
          ep = remote.part_epoch;
        end else begin
          ep = find_epoch(g, value, slot, need_marker, cycle);
        end
        if (ep == null) begin
          fail($sformatf("link word %h names no closed epoch of group %0d", w, g));
          return;
        end
        if (!ep.all_completed()) begin
          fail($sformatf("link word %h: epoch %0d of group %0d released before all its completions", w, value, g));
          return;
        end
        r = ep.find_slot(slot);
        if (r == null || !r.live) begin
          fail($sformatf("link word %h: slot %0d is not a live record of group %0d epoch %0d", w, slot, g, value));
          return;
        end
        if (w[41:0] != r.lba || w[45:42] != 4'(r.count - 1) || w[77:46] != r.dram) begin
          fail($sformatf("link word %h: fields differ from the journal word of slot %0d", w, slot));
          return;
        end
        foreach (remote.partial[i]) begin
          if (remote.partial[i] == r) fail($sformatf("link word %h: slot %0d sent twice in one epoch", w, slot));
        end
        remote.partial.push_back(r);
        remote.part_group = g;
        remote.part_value = value;
        remote.part_epoch = ep;
      end
      if (kind == KIND_LAST || kind == KIND_COMMIT) begin
        int seq;
        int count;
        if (remote.partial.size() == 0 || remote.part_group != g || remote.part_value != value) begin
          fail($sformatf("commit %h with no records of its epoch before it", w));
          return;
        end
        ep    = remote.part_epoch;
        seq   = int'(w[110:95]);
        count = int'(w[120:111]);
        if (seq != ep.seq) begin
          fail($sformatf("commit %h: sequence %0d, but group %0d closed this epoch as %0d", w, seq, g, ep.seq));
          return;
        end
        if (count != remote.partial.size() || count != ep.live_count()) begin
          fail($sformatf("commit %h: %0d records counted, %0d sent, %0d live in the epoch",
                         w, count, remote.partial.size(), ep.live_count()));
          return;
        end
        // The remote site drops a repeat, one to seven behind the sequence number that it
        // expects. Anything else is a lost or invented epoch.
        if (seq == remote.wanted[g]) begin
          string bad;
          bad = remote.apply(ep);
          if (bad != "") fail(bad);
          remote.wanted[g] = (remote.wanted[g] + 1) % 65536;
        end else if (((remote.wanted[g] - seq + 65536) % 65536) <= 7) begin
          remote.repeats++;
        end else begin
          fail($sformatf("commit %h: group %0d sent sequence %0d while the remote site expected %0d (epoch lost)",
                         w, g, seq, remote.wanted[g]));
        end
        if (!ep.taken) commit_taken(ep, cycle);
        remote.partial.delete();
        remote.part_epoch = null;
      end
    endfunction

    // Queries for the stimulus and the directed checks

    function bit journaled();
      foreach (commands[i]) begin
        if (commands[i].kind == CMD_WRITE) return 0;
      end
      return 1;
    endfunction

    function bit released();
      flush_closes();
      if (commands.size() > 0 || evictions.size() > 0 || need_marker) return 0;
      for (int g = 0; g < MAX_GROUPS; g++) begin
        if (groups[g].closed.size() > 0) return 0;
      end
      return 1;
    endfunction

    function bit group_released(int g);
      flush_closes();
      return groups[g].closed.size() == 0;
    endfunction

    function bit group_completed(int g);
      for (int i = 0; i < groups[g].closed.size(); i++) begin
        if (!groups[g].closed[i].all_completed()) return 0;
      end
      return groups[g].open.all_completed();
    endfunction

    function int open_records(int g);
      return groups[g].open.records.size();
    endfunction

    function int open_epoch(int g);
      return groups[g].epoch;
    endfunction

    function int open_entries(int g, logic [37:0] region);
      return groups[g].entries.exists(region);
    endfunction
  endclass

endpackage
