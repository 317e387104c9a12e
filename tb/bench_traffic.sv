// Command source, media-path model and random traffic for the top-level testbench
`timescale 1ns/1ps

package bench_traffic;

  import journal_model::*;

  // Stimulus generator of our own, so that every simulator draws the same values

  class Rng;
    logic [63:0] state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
      repeat (8) void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  typedef struct {
    logic [127:0] data;
    int           gap;
  } command_item_t;

  typedef struct {
    longint      due;
    logic [31:0] data;
    int          group;
    bit          held;
  } completion_item_t;

  // Commands waiting for the command port, in order; the index of a command
  // in this stream is its id in the model
  class CommandSource;
    command_item_t items[$];
    int            count;
    logic [31:0]   dram_next;

    function new();
      count     = 0;
      dram_next = 32'h0010_0000;
    endfunction

    function int push(logic [127:0] w, int gap = 0);
      command_item_t item;
      item.data = w;
      item.gap  = gap;
      items.push_back(item);
      count++;
      return count - 1;
    endfunction

    function int write(int group, logic [41:0] lba, int sectors, int gap = 0);
      int id;
      id        = push(write_word(lba, sectors, group, dram_next), gap);
      dram_next = dram_next + 32'(sectors);
      return id;
    endfunction

    function int close(int group, int gap = 0);
      return push(close_word(group), gap);
    endfunction

    function int setup(int group, bit enable, int limit, int gap = 0);
      return push(setup_word(group, enable, limit), gap);
    endfunction

    function int clear(logic [7:0] mask, int gap = 0);
      return push(clear_word(mask), gap);
    endfunction
  endclass

  // Media path: one completion per journal word, after a delay, or held
  class MediaPath;
    completion_item_t items[$];
    bit               hold;
    bit               shuffle;
    int               delay_min;
    int               delay_max;
    int               duplicate_pct;
    Rng               rng;

    function new(Rng rng);
      this.rng      = rng;
      hold          = 1'b0;
      shuffle       = 1'b0;
      delay_min     = 2;
      delay_max     = 8;
      duplicate_pct = 0;
    endfunction

    function void journal_taken(logic [127:0] w, longint cycle);
      completion_item_t item;
      item.due   = cycle + rng.range(delay_min, delay_max);
      item.data  = completion_of(w, 0);
      item.group = int'(w[83:78]);
      item.held  = hold;
      items.push_back(item);
    endfunction

    function void release_held(int group, longint cycle);
      foreach (items[i]) begin
        if (items[i].held && (group < 0 || items[i].group == group)) begin
          items[i].held = 1'b0;
          items[i].due  = cycle;
        end
      end
    endfunction

    function void release_epoch(int group, int epoch, longint cycle);
      foreach (items[i]) begin
        if (items[i].held && items[i].group == group && int'(items[i].data[16:15]) == epoch) begin
          items[i].held = 1'b0;
          items[i].due  = cycle;
        end
      end
    endfunction

    // Held completions go back newest first
    function void release_newest_first(longint cycle);
      completion_item_t held[$];
      foreach (items[i]) begin
        if (items[i].held) held.push_front(items[i]);
      end
      items = items.find() with (!item.held);
      foreach (held[i]) begin
        held[i].held = 1'b0;
        held[i].due  = cycle;
        items.push_back(held[i]);
      end
    endfunction

    function void inject(logic [31:0] data);
      completion_item_t item;
      item.due   = 0;
      item.data  = data;
      item.group = int'(data[14:9]);
      item.held  = 1'b0;
      items.push_front(item);
    endfunction

    function void drop_held(logic [127:0] journal);
      int index;
      index = -1;
      foreach (items[i]) begin
        if (items[i].data[8:0] == journal[94:86]) index = i;
      end
      if (index >= 0) items.delete(index);
    endfunction

    // Picks the next completion that is due, in order or among the first eight
    function bit next(longint cycle, output logic [31:0] data);
      int pick;
      int due;
      pick = -1;
      due  = 0;
      data = '0;
      foreach (items[i]) begin
        if (!items[i].held && items[i].due <= cycle) begin
          due++;
          if (pick < 0 || (shuffle && rng.chance(100 / due))) pick = i;
          if (!shuffle || due >= 8) break;
        end
      end
      if (pick < 0) return 1'b0;
      data = items[pick].data;
      items.delete(pick);
      // a duplicate from the media path, sent while its slot is still held
      if (rng.chance(duplicate_pct)) begin
        completion_item_t copy;
        copy.due   = cycle + 2;
        copy.data  = data;
        copy.group = int'(data[14:9]);
        copy.held  = 1'b0;
        items.push_front(copy);
      end
      return 1'b1;
    endfunction
  endclass

  // Random commands over a pool of groups. Each group writes one tag only, so
  // a set never holds more than one region of a group and, with at most eight
  // groups, no set can overflow.
  class TrafficMix;
    int          num_groups;
    int          pool[$];
    logic [29:0] tag_of[MAX_GROUPS];
    int          max_sectors;
    int          close_pct;
    int          setup_pct;
    int          clear_pct;
    int          gap_max;
    bit          fill;
    int          fill_next[MAX_GROUPS];
    Rng          rng;

    function new(Rng rng, int num_groups);
      this.rng        = rng;
      this.num_groups = num_groups;
      fill            = 1'b0;
      for (int g = 0; g < MAX_GROUPS; g++) tag_of[g] = 30'h0153_0000 + 30'(g) * 30'h0002_1F35;
      profile(4, 16, 10, 0, 0, 2);
    endfunction

    // The pool is spread over all valid group numbers
    function void profile(int groups, int sectors, int close, int setup, int clear, int gap);
      pool.delete();
      for (int i = 0; i < groups; i++) pool.push_back((i * 37 + 5) % num_groups);
      max_sectors = sectors;
      close_pct   = close;
      setup_pct   = setup;
      clear_pct   = clear;
      gap_max     = gap;
    endfunction

    function void random_pool(int groups, int below);
      pool.delete();
      while (pool.size() < groups) begin
        int g;
        bit seen;
        g    = rng.range(0, below - 1);
        seen = 1'b0;
        foreach (pool[i]) begin
          if (pool[i] == g) seen = 1'b1;
        end
        if (!seen) pool.push_back(g);
      end
    endfunction

    // In fill mode every write opens a new region, so no epoch closes by itself
    function void next(CommandSource source);
      int g;
      int pick;
      int gap;
      pick = rng.range(0, 99);
      g    = pool[rng.range(0, pool.size() - 1)];
      gap  = rng.range(0, gap_max);
      if (fill) begin
        fill_next[g] = (fill_next[g] + 1) % 251;
        void'(source.write(g, {tag_of[g], 8'(fill_next[g]), 4'd0}, rng.range(1, 16), gap));
      end else if (pick < close_pct) begin
        void'(source.close(g, gap));
      end else if (pick < close_pct + setup_pct) begin
        int limits[4] = '{0, 8, 16, 32};
        void'(source.setup(g, !rng.chance(10), limits[rng.range(0, 3)], gap));
      end else if (pick < close_pct + setup_pct + clear_pct) begin
        // completion flags are left alone, so that no clear races a completion
        void'(source.clear(8'(rng.next()) & 8'he3, gap));
      end else begin
        int sectors;
        int size_class;
        size_class = rng.range(0, 9);
        if (size_class < 4) sectors = rng.range(1, 4);
        else if (size_class < 7) sectors = rng.range(5, 16);
        else sectors = rng.range(17, 64);
        if (sectors > max_sectors) sectors = max_sectors;
        void'(source.write(g, {tag_of[g], 8'(rng.range(0, 250)), 4'(rng.range(0, 15))}, sectors, gap));
      end
    endfunction
  endclass

endpackage
