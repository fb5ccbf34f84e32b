`timescale 1ns/1ps

package pool_ref_pkg;

  typedef logic [511:0] line_data_t;
  typedef logic [41:0]  line_addr_t;   // {space, owner, line}
  typedef logic [9:0]   slot_t;        // {space, owner}

  // ERROR COUNTING

  int unsigned error_count = 0;
  int unsigned error_limit = 20;

  function automatic void fail(string message);
    if (error_count >= error_limit) return;
    error_count++;
    $display("BENCH ERROR %0t ps: %s", $time, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $finish;
    end
  endfunction

  // RANDOM NUMBERS

  // A private generator keeps every run repeatable from its +seed alone. Class methods are not
  // inlined by Verilator, which keeps the bench small.
  class Random;
    static logic [63:0] state = 64'h2545_f491_4f6c_dd1d;

    static function void seed(int unsigned value);
      state = {32'h9e37_79b9, value} ^ 64'h2545_f491_4f6c_dd1d;
      if (state == 0) state = 1;
    endfunction

    static function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    static function int unsigned below(int unsigned limit);
      return (limit == 0) ? 0 : next() % limit;
    endfunction

    static function logic [511:0] line();
      logic [511:0] value;
      int lanes;
      lanes = 16;
      for (int lane = 0; lane < lanes; lane++) value[32*lane +: 32] = next();
      return value;
    endfunction
  endclass

  function automatic void random_seed(int unsigned seed);
    Random::seed(seed);
  endfunction

  function automatic logic [31:0] random32();
    return Random::next();
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return Random::below(limit);
  endfunction

  function automatic bit random_percent(int unsigned percent);
    return Random::below(100) < percent;
  endfunction

  function automatic logic [511:0] random_line();
    return Random::line();
  endfunction

  // LINES AND LANES

  function automatic line_addr_t line_address(logic [1:0] space, logic [7:0] owner, logic [31:0] line);
    return {space, owner, line};
  endfunction

  function automatic slot_t slot_of(line_addr_t address);
    return address[41:32];
  endfunction

  function automatic line_data_t lane_bits(logic [15:0] mask);
    line_data_t bits;
    for (int lane = 0; lane < 16; lane++) bits[32*lane +: 32] = {32{mask[lane]}};
    return bits;
  endfunction

  function automatic line_data_t merge_lanes(line_data_t old_data, logic [15:0] mask, line_data_t new_data);
    line_data_t select;
    select = lane_bits(mask);
    return (old_data & ~select) | (new_data & select);
  endfunction

  function automatic string describe(line_addr_t address);
    return $sformatf("space %0d owner %0d line 0x%0h", address[41:40], address[39:32], address[31:0]);
  endfunction

  // EXPECTED READ

  class ReadExpect;
    line_addr_t  address;
    line_data_t  options[$];
    logic [15:0] free_lanes;           // lanes whose value is left open
    longint      accept_cycle;
    bit          hit;                  // line known to be resident

    function bit accepts(line_data_t got);
      line_data_t compare;
      compare = ~lane_bits(free_lanes);
      foreach (options[index])
        if (((got ^ options[index]) & compare) == 0) return 1;
      return 0;
    endfunction

    function string difference(line_data_t got);
      string text;
      line_data_t want;
      want = options[0];
      text = "";
      for (int lane = 0; lane < 16; lane++)
        if (!free_lanes[lane] && got[32*lane +: 32] !== want[32*lane +: 32])
          text = {text, $sformatf(" lane %0d got %08h want %08h;", lane, got[32*lane +: 32], want[32*lane +: 32])};
      return text;
    endfunction
  endclass

  // POOL REFERENCE

  // Line store as seen at the operand ports. An absent line reads zero.
  class PoolRef;
    line_data_t  store[line_addr_t];
    logic [15:0] open_lanes[line_addr_t];   // value left free by a release
    logic [15:0] touched[line_addr_t];      // lanes written during a release of their owner
    bit          releasing[slot_t];

    function void clear();
      store.delete();
      open_lanes.delete();
      touched.delete();
      releasing.delete();
    endfunction

    // Every lookup of a key that may be absent uses if and else. Inside a ?: operator the simulator
    // reads the array before it tests exists(), and the read adds the key with the default value,
    // which is random when the bench starts from random values.
    function line_data_t peek(line_addr_t address);
      if (store.exists(address)) return store[address];
      return '0;
    endfunction

    function logic [15:0] free_lanes_of(line_addr_t address);
      if (open_lanes.exists(address)) return open_lanes[address];
      return 16'h0000;
    endfunction

    // A read and a write to one line accepted in one cycle may be ordered either way.
    function ReadExpect expect_read(line_addr_t address, longint cycle, bit same_cycle_write,
                                    logic [15:0] write_mask, line_data_t write_data);
      ReadExpect expected;
      expected = new();
      expected.address = address;
      expected.accept_cycle = cycle;
      expected.options.push_back(peek(address));
      expected.free_lanes = free_lanes_of(address);
      if (same_cycle_write) begin
        expected.options.push_back(merge_lanes(peek(address), write_mask, write_data));
      end
      if (releasing.exists(slot_of(address))) begin
        expected.free_lanes = 16'hffff;
      end
      return expected;
    endfunction

    function void write(line_addr_t address, logic [15:0] mask, line_data_t data);
      store[address] = merge_lanes(peek(address), mask, data);
      if (open_lanes.exists(address)) begin
        open_lanes[address] &= ~mask;
        if (open_lanes[address] == 0) open_lanes.delete(address);
      end
      if (releasing.exists(slot_of(address))) begin
        if (touched.exists(address)) touched[address] |= mask;
        else touched[address] = mask;
      end
    endfunction

    function void release_begin(logic [1:0] space, logic [7:0] owner);
      releasing[{space, owner}] = 1;
    endfunction

    // Lanes written while the release ran may hold either the write or zero.
    function void release_end(logic [1:0] space, logic [7:0] owner);
      line_addr_t victims[$];
      slot_t slot;
      slot = {space, owner};
      foreach (store[address]) if (slot_of(address) == slot) victims.push_back(address);
      foreach (victims[index]) begin
        line_addr_t address;
        logic [15:0] kept;
        address = victims[index];
        kept = 16'h0000;
        if (touched.exists(address)) kept = touched[address];
        if (kept == 0) begin
          store.delete(address);
          open_lanes.delete(address);
        end else begin
          store[address] &= lane_bits(kept);
          open_lanes[address] = kept;
        end
        touched.delete(address);
      end
      releasing.delete(slot);
    endfunction

    function bit is_releasing(line_addr_t address);
      return releasing.exists(slot_of(address));
    endfunction
  endclass

  // RESIDENCY

  // Tracks which lines are certainly in their bank. A set that has ever seen more than four lines is
  // never trusted again until a clk reset, because the victim choice is not visible at the ports.
  class Residency;
    line_addr_t set_lines[8][32][$];
    bit         overflowed[8][32];
    bit         may_have_spilled[8][slot_t];
    bit         complete[line_addr_t];
    longint     first_cycle[line_addr_t];
    int         bank_of[line_addr_t];
    int         reads_waiting[line_addr_t];   // reads not counted as hits and not returned
    longint     write_waiting[line_addr_t];   // acceptance of a write that may still be queued
    longint     write_open[8];                // last cycle with the write port seen ready

    int banks = 8;
    int sets = 32;

    // Loop bounds are variables so that Verilator does not unroll these loops.
    function void clear();
      for (int bank = 0; bank < banks; bank++) begin
        for (int set = 0; set < sets; set++) begin
          set_lines[bank][set].delete();
          overflowed[bank][set] = 0;
        end
        may_have_spilled[bank].delete();
        write_open[bank] = -1;
      end
      complete.delete();
      first_cycle.delete();
      bank_of.delete();
      reads_waiting.delete();
      write_waiting.delete();
    endfunction

    static function int set_of(line_addr_t address);
      return address[7:3] ^ address[36:32];
    endfunction

    function void touch(int bank, line_addr_t address, longint cycle, bit full_write);
      int set;
      set = set_of(address);
      if (!first_cycle.exists(address)) begin
        first_cycle[address] = cycle;
        bank_of[address] = bank;
        set_lines[bank][set].push_back(address);
        complete[address] = !may_have_spilled[bank].exists(slot_of(address));
        if (set_lines[bank][set].size() > 4 && !overflowed[bank][set]) begin
          overflowed[bank][set] = 1;
          foreach (set_lines[bank][set][index]) may_have_spilled[bank][slot_of(set_lines[bank][set][index])] = 1;
        end
      end
      if (full_write) complete[address] = 1;
    endfunction

    // A request that may wait in the replay queue keeps later reads of its line from counting as hits,
    // because the queue can hold it behind a head that waits for a spill entry with the read port open.
    // A write to a line that did not count may have been queued. It is known to have taken effect once
    // a later read of the line has returned, or once the write port has been seen ready four cycles or
    // more after it, since that port opens only with the queue empty and the write has left S2 by then.
    function void read_accepted(line_addr_t address, bit hit);
      if (hit) return;
      if (!reads_waiting.exists(address)) reads_waiting[address] = 0;
      reads_waiting[address]++;
    endfunction

    function void write_accepted(line_addr_t address, longint cycle, bit counted);
      if (!counted) write_waiting[address] = cycle;
    endfunction

    function void write_port_ready(int bank, longint cycle);
      write_open[bank] = cycle;
    endfunction

    function void read_returned(line_addr_t address, longint accept_cycle, bit hit);
      if (first_cycle.exists(address)) complete[address] = 1;
      if (!hit && reads_waiting.exists(address)) begin
        reads_waiting[address]--;
        if (reads_waiting[address] == 0) reads_waiting.delete(address);
      end
      if (write_waiting.exists(address) && accept_cycle > write_waiting[address]) write_waiting.delete(address);
    endfunction

    function bit resident(int bank, line_addr_t address, longint cycle);
      if (!first_cycle.exists(address)) return 0;
      if (bank_of[address] != bank) return 0;
      if (overflowed[bank][set_of(address)]) return 0;
      if (!complete[address]) return 0;
      if (reads_waiting.exists(address)) return 0;
      if (write_waiting.exists(address) && write_open[bank] < write_waiting[address] + 4) return 0;
      return cycle >= first_cycle[address] + 16;
    endfunction

    // Lines of a released owner leave their sets. Lines written during the release stay counted and
    // must be read once before they count as resident again.
    function void release_end(slot_t slot, logic [15:0] touched[line_addr_t]);
      for (int bank = 0; bank < banks; bank++) begin
        for (int set = 0; set < sets; set++) begin
          line_addr_t kept[$];
          foreach (set_lines[bank][set][index]) begin
            line_addr_t address;
            address = set_lines[bank][set][index];
            if (slot_of(address) != slot) begin
              kept.push_back(address);
            end else if (touched.exists(address)) begin
              kept.push_back(address);
              complete[address] = 0;
            end else begin
              first_cycle.delete(address);
              complete.delete(address);
              bank_of.delete(address);
            end
          end
          set_lines[bank][set] = kept;
        end
        may_have_spilled[bank].delete(slot);
      end
    endfunction
  endclass

endpackage
