// Umber-SRR top-level testbench

`timescale 1ns/1ps

import srr_ref_pkg::*;

typedef enum int {
  APB_DONE,
  APB_ABORTED,
  APB_TIMEOUT
} apb_outcome_t;

typedef struct {
  longint drive;
  quad_t  quad;
} planned_t;

typedef struct {
  longint     not_before;
  bit [127:0] beat;
} planned_update_t;

typedef struct {
  longint       drive;
  quad_t        quad;
  slot_t        slot;
  bit           first_seen;
  logic [639:0] first_beat;
} pending_t;

typedef struct {
  bit        write;
  bit [11:0] address;
  bit [31:0] data;
} apb_request_t;

typedef struct {
  apb_outcome_t outcome;
  bit [31:0]    data;
  bit           error;
  int           waits;
  realtime      finished;
} apb_response_t;

typedef bit [17:0] region_list_t[$];

// a fault in one memory and the engine that must report it (0 to 3 for the pipes, 4 for the store)
typedef struct {
  string name;
  int    engine;
  int    memory;
  int    kind;
  int    word;
  int    cell_bit;
  bit    value;
  int    aggressor_word;
  int    aggressor_bit;
  bit    trigger;
  int    address_bit;
} memory_fault_t;

// Stimulus: random numbers, quads and update beats
class srr_stimulus;
  bit [63:0] state;

  function new(longint seed);
    state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'd2654435761);
    if (state == 0) begin
      state = 64'd1;
    end
  endfunction

  function bit [31:0] word();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[31:0];
  endfunction

  function int range(int low, int high);
    return low + int'(word() % 32'(high - low + 1));
  endfunction

  function bit [63:0] wide();
    return {word(), word()};
  endfunction

  function bit [7:0] lod(int low, int high);
    return 8'(range(low, high));
  endfunction

  // scale a coordinate given at one mip to 16.8 texels of mip 0
  function bit [23:0] at_mip_zero(longint coordinate, int mip);
    longint scaled;
    scaled = (coordinate << mip) + longint'(word() % (32'd1 << mip));
    return 24'(scaled);
  endfunction

  // place every pixel within half a texel of a tile corner at one mip
  function quad_t corner_quad(int slot_index, int mip, int tile_x, int tile_y, int lod_low, int lod_high);
    quad_t quad;
    longint u;
    longint v;
    quad = '0;
    quad[229:224] = 6'(slot_index);
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      u = longint'(tile_x) * 32768 + range(-128, 127);
      v = longint'(tile_y) * 32768 + range(-128, 127);
      if (u < 0) begin
        u = 0;
      end
      if (v < 0) begin
        v = 0;
      end
      quad = set_pixel(quad, pixel, at_mip_zero(u, mip), at_mip_zero(v, mip), lod(lod_low, lod_high));
    end
    return quad;
  endfunction

  // place every tap in one tile
  function quad_t tile_quad(int slot_index, int mip, int tile_x, int tile_y, int lod_low, int lod_high);
    quad_t quad;
    longint u;
    longint v;
    quad = '0;
    quad[229:224] = 6'(slot_index);
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      u = longint'(tile_x) * 32768 + 64 * 256 + range(-8000, 8000);
      v = longint'(tile_y) * 32768 + 64 * 256 + range(-8000, 8000);
      quad = set_pixel(quad, pixel, at_mip_zero(u, mip), at_mip_zero(v, mip), lod(lod_low, lod_high));
    end
    return quad;
  endfunction

  // A quad on a vertical tile edge that is also a region edge (tile_x a
  // multiple of 8, tile_y even): bank 0 reads the region right of the edge
  // and bank 1 the region left of it.
  function quad_t two_region_quad(int slot_index, int mip, int tile_x, int tile_y);
    quad_t quad;
    quad = '0;
    quad[229:224] = 6'(slot_index);
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      quad = set_pixel(quad, pixel, at_mip_zero(longint'(tile_x) * 32768 + range(-128, 127), mip),
                       at_mip_zero(longint'(tile_y) * 32768 + 64 * 256, mip), lod(16 * mip, 16 * mip + 15));
    end
    return quad;
  endfunction

  // place pixels close together, close with two LODs, or anywhere
  function quad_t random_quad(int slot_index, int style);
    quad_t quad;
    longint u;
    longint v;
    int level;
    quad = '0;
    quad[229:224] = 6'(slot_index);
    u = word() % 32'h0100_0000;
    v = word() % 32'h0100_0000;
    level = range(0, 255);
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      case (style)
        0: begin
          quad = set_pixel(quad, pixel, 24'(u + range(-400, 400)), 24'(v + range(-400, 400)),
                           8'(level + range(0, 10)));
        end
        1: begin
          quad = set_pixel(quad, pixel, 24'(u + range(-400, 400)), 24'(v + range(-400, 400)),
                           8'((level & 8'hf0) + (pixel >= 2 ? 16 : 0) + range(0, 15)));
        end
        default: begin
          quad = set_pixel(quad, pixel, 24'(word()), 24'(word()), lod(0, 255));
        end
      endcase
    end
    return quad;
  endfunction

  // place pixels in two adjacent mips near one spot, or spread over the texture
  function quad_t edge_quad(int slot_index);
    quad_t quad;
    longint u;
    longint v;
    int level;
    quad = '0;
    quad[229:224] = 6'(slot_index);
    level = range(0, 3);
    u = longint'(range(0, 3 * 1024 - 1)) * 256;
    v = longint'(range(0, 3 * 1024 - 1)) * 256;
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      if (range(0, 1) == 0) begin
        quad = set_pixel(quad, pixel, 24'(u + range(-300000, 300000)), 24'(v + range(-300000, 300000)),
                         8'(16 * level + range(0, 15)));
      end else begin
        quad = set_pixel(quad, pixel, 24'(u + range(-600, 600)), 24'(v + range(-600, 600)),
                         8'(16 * (level + pixel / 2) + range(0, 15)));
      end
    end
    return quad;
  endfunction

  // place pixels on the texture border, so that taps wrap
  function quad_t wrap_quad(int slot_index, slot_t slot);
    quad_t quad;
    int mip;
    longint width;
    longint height;
    longint u;
    longint v;
    quad = '0;
    quad[229:224] = 6'(slot_index);
    mip = range(0, 3);
    width = longint'(1) << (int'(slot.log2_width) + 8);
    height = longint'(1) << (int'(slot.log2_height) + 8);
    u = range(0, 1) == 0 ? longint'(range(0, 300)) : width - range(1, 300);
    v = range(0, 1) == 0 ? longint'(range(0, 300)) : height - range(1, 300);
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      quad = set_pixel(quad, pixel, 24'(u + range(0, 200) + width * range(0, 1)), 24'(v + range(0, 200)),
                       8'(16 * mip + range(0, 15)));
    end
    return quad;
  endfunction

  // place a quad around one region, at that region's mip
  function quad_t near_key_quad(bit [17:0] key);
    int mip;
    mip = int'(key[11:8]);
    if (range(0, 1) == 0) begin
      return corner_quad(int'(key[17:12]), mip, 8 * int'(key[3:0]) + range(1, 8), 8 * int'(key[7:4]) + range(1, 8),
                         16 * mip, 16 * mip + 15);
    end
    return tile_quad(int'(key[17:12]), mip, 8 * int'(key[3:0]) + range(0, 7), 8 * int'(key[7:4]) + range(0, 7),
                     16 * mip, 16 * mip + 15);
  endfunction

  // warm one region with every tap in one of its tiles
  function quad_t region_quad(bit [17:0] key, int lod_low, int lod_high);
    return tile_quad(int'(key[17:12]), int'(key[11:8]), 8 * int'(key[3:0]) + 3, 8 * int'(key[7:4]) + 3, lod_low,
                     lod_high);
  endfunction

  // a key of mip 0 in one cache set, with the low tag bit (the victim way) chosen
  function bit [17:0] set_key(int slot_index, bit [6:0] set, bit tag_low);
    bit [10:0] tag;
    tag = {6'(slot_index), 4'd0, tag_low};
    return {tag, set ^ tag[6:0]};
  endfunction

  // every tap in one tile of a region, in an even tile column so that bank 0 or 2 reads it
  function quad_t probe_quad(bit [17:0] key);
    int mip;
    mip = int'(key[11:8]);
    return tile_quad(int'(key[17:12]), mip, 8 * int'(key[3:0]) + 2 * range(0, 3), 8 * int'(key[7:4]) + range(0, 7),
                     16 * mip, 16 * mip + 15);
  endfunction

  // every tap in one tile of a region, of the parity that one bank reads
  function quad_t bank_quad(bit [17:0] key, int bank);
    int mip;
    mip = int'(key[11:8]);
    return tile_quad(int'(key[17:12]), mip, 8 * int'(key[3:0]) + 2 * range(0, 3) + bank % 2,
                     8 * int'(key[7:4]) + 2 * range(0, 3) + bank / 2, 16 * mip, 16 * mip + 15);
  endfunction

  // pixels 0 and 1 in the tile of one parity, pixels 2 and 3 in the tile of
  // another, both tiles in the region of a key of mip 0
  function quad_t pair_quad(bit [17:0] key, int first_bank, int second_bank);
    quad_t quad;
    int bank;
    longint u;
    longint v;
    quad = '0;
    quad[229:224] = key[17:12];
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      bank = pixel < 2 ? first_bank : second_bank;
      u = longint'(8 * int'(key[3:0]) + 2 + bank % 2) * 32768 + 64 * 256 + range(-4000, 4000);
      v = longint'(8 * int'(key[7:4]) + 2 + bank / 2) * 32768 + 64 * 256 + range(-4000, 4000);
      quad = set_pixel(quad, pixel, 24'(u), 24'(v), lod(0, 15));
    end
    return quad;
  endfunction

  // pixels 0 and 1 in a tile of one region, read by one bank, and pixels 2
  // and 3 in a tile of another region of the slot, read by another bank
  function quad_t two_key_quad(bit [17:0] first_key, int first_bank, bit [17:0] second_key, int second_bank);
    quad_t quad;
    bit [17:0] key;
    int bank;
    longint u;
    longint v;
    quad = '0;
    quad[229:224] = first_key[17:12];
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      key = pixel < 2 ? first_key : second_key;
      bank = pixel < 2 ? first_bank : second_bank;
      u = longint'(8 * int'(key[3:0]) + 2 + bank % 2) * 32768 + 64 * 256 + range(-4000, 4000);
      v = longint'(8 * int'(key[7:4]) + 2 + bank / 2) * 32768 + 64 * 256 + range(-4000, 4000);
      quad = set_pixel(quad, pixel, 24'(u), 24'(v), lod(0, 15));
    end
    return quad;
  endfunction

  function bit [12:0] random_slot();
    slot_t slot;
    int last;
    slot.log2_width = 4'(range(0, 14));
    slot.log2_height = 4'(range(0, 14));
    last = last_level(slot);
    slot.tail = 4'(range(0, last < 8 ? last : 8));
    slot.trilinear = range(0, 1) == 1;
    return slot;
  endfunction

  function bit [127:0] update_beat(bit valid, int way, bit [17:0] key, int min_lod, bit [63:0] resident);
    return {39'd0, resident, 4'(min_lod), key, 2'(way), valid};
  endfunction

  // update a random region of one slot within a range of cache sets
  function bit [127:0] filler_update(int slot_index, bit [6:0] low_set, bit [6:0] high_set);
    bit [17:0] key;
    do begin
      key = region_key(slot_index, range(0, 7), range(0, 15), range(0, 15));
    end while (cache_set(key) < low_set || cache_set(key) > high_set);
    return update_beat(range(0, 7) != 0, range(0, 3), key, range(0, 8), wide());
  endfunction

  // leave one nonresident tile in every 2x2 block (parity 0 absent)
  function bit [63:0] parity_hole_residency();
    bit [63:0] resident;
    for (int tile_y = 0; tile_y < 8; tile_y++) begin
      for (int tile_x = 0; tile_x < 8; tile_x++) begin
        resident[8*tile_y+tile_x] = tile_x[0] || tile_y[0];
      end
    end
    return resident;
  endfunction
endclass

// Bench core: plans stimulus, follows the models and judges every port each cycle
class srr_bench;
  localparam int SWEEP_CYCLES = 256;
  localparam int READY_LIMIT_CYCLES = 3000;
  localparam int ERROR_LIMIT = 25;

  string test_name;
  srr_stimulus stimulus;
  srr_store_model store;
  srr_pipe_model pipes[PIPES];
  bit [12:0] slot_registers[SLOTS];

  // cycle state
  longint cycle;
  int errors;
  bit tclk_ready_seen;
  longint tclk_released_at;
  bit ready_late_reported;
  longint lenient_until;
  longint clear_at;
  bit forbid_beats;
  bit check_update_rate;
  bit noisy_idle;

  // quad plans and quads in flight
  planned_t quad_plan[PIPES][$];
  longint next_free[PIPES];
  quad_t ready_quad[PIPES];
  bit ready_quad_set[PIPES];
  pending_t pending[PIPES][$];
  longint unjudged_last[PIPES];
  longint last_trilinear[PIPES];

  // update port
  planned_update_t update_queue[$];
  bit update_offered;
  bit update_offer_ready;
  longint last_acceptance;
  bit update_filler;
  int filler_slot;
  bit [6:0] filler_low_set;
  bit [6:0] filler_high_set;

  // values to drive
  bit quad_valid[PIPES];
  quad_t quad_data[PIPES];
  bit update_valid;
  bit [127:0] update_data;

  // APB requests, served in order by the master
  apb_request_t apb_requests[$];
  apb_response_t apb_responses[int];
  int apb_submitted;
  int apb_finished;

  // measurements
  int latency_low;
  int latency_high;
  bit window_open;
  longint window_first[PIPES];
  longint window_last[PIPES];
  longint window_beats[PIPES];
  longint window_updates;
  longint window_start;
  longint window_stop;
  realtime window_first_ns[PIPES];
  realtime window_last_ns[PIPES];
  realtime cycle_start_ns;
  realtime cycle_end_ns;
  bit window_has_previous[PIPES];
  logic [639:0] window_previous[PIPES];
  real coordinate_toggles;
  real first_toggles;
  real shared_taps;
  longint toggle_samples;
  longint beats_checked;
  longint updates_accepted;

  function new(string name, longint seed);
    test_name = name;
    stimulus = new(seed);
    store = new();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      pipes[pipe] = new(store);
      next_free[pipe] = 0;
      unjudged_last[pipe] = -100;
      last_trilinear[pipe] = -10;
      ready_quad_set[pipe] = 1'b0;
      quad_valid[pipe] = 1'b0;
      quad_data[pipe] = '0;
      window_beats[pipe] = 0;
      window_has_previous[pipe] = 1'b0;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_registers[slot] = '0;
    end
    cycle = 0;
    errors = 0;
    tclk_ready_seen = 1'b0;
    tclk_released_at = 0;
    ready_late_reported = 1'b0;
    lenient_until = 0;
    clear_at = -1;
    forbid_beats = 1'b0;
    check_update_rate = 1'b1;
    noisy_idle = 1'b0;
    update_offered = 1'b0;
    update_offer_ready = 1'b0;
    last_acceptance = -10;
    update_filler = 1'b0;
    filler_slot = 0;
    filler_low_set = '0;
    filler_high_set = '0;
    update_valid = 1'b0;
    update_data = '0;
    apb_submitted = 0;
    apb_finished = 0;
    latency_low = 1000;
    latency_high = 0;
    window_open = 1'b0;
    window_updates = 0;
    window_start = 0;
    window_stop = 0;
    coordinate_toggles = 0.0;
    first_toggles = 0.0;
    shared_taps = 0.0;
    toggle_samples = 0;
    beats_checked = 0;
    updates_accepted = 0;
  endfunction

  function void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    end
  endfunction

  function void note(string message);
    $display("[%0t] %s: %s", $time, test_name, message);
  endfunction

  function slot_t slot_of(int index);
    return slot_t'(slot_registers[index]);
  endfunction

  // return every model to its reset state after a tclk reset
  function void clear_models();
    store.clear(cycle);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      pipes[pipe].clear();
      pending[pipe].delete();
      last_trilinear[pipe] = -10;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_registers[slot] = '0;
    end
  endfunction

  function void tclk_reset_started();
    tclk_ready_seen = 1'b0;
    ready_late_reported = 1'b0;
    lenient_until = cycle + 3;
    clear_at = cycle + 4;
  endfunction

  function void start_cycle(longint now, realtime start_ns, realtime end_ns);
    cycle = now;
    cycle_start_ns = start_ns;
    cycle_end_ns = end_ns;
    if (cycle == clear_at) begin
      clear_models();
    end
  endfunction

  // check one pipe's output in this cycle
  function void observe(int pipe, logic valid, logic [639:0] data);
    pending_t head;
    int beat_number;
    longint due;
    int latency;
    string problem;
    if (cycle <= lenient_until && pending[pipe].size() == 0) begin
      return;
    end
    if (valid !== 1'b0 && valid !== 1'b1) begin
      fail($sformatf("pipe %0d: qout_valid is %b", pipe, valid));
      return;
    end
    if (valid && forbid_beats) begin
      fail($sformatf("pipe %0d: a beat left while quads must be ignored", pipe));
      return;
    end
    if (pending[pipe].size() == 0) begin
      if (valid && cycle - FIRST_BEAT_CYCLES - 1 > unjudged_last[pipe]) begin
        fail($sformatf("pipe %0d: a beat left with no quad due", pipe));
      end
      return;
    end
    head = pending[pipe][0];
    beat_number = head.first_seen ? 1 : 0;
    due = head.drive + FIRST_BEAT_CYCLES + beat_number;
    if (!valid) begin
      if (cycle >= due && cycle <= lenient_until) begin
        void'(pending[pipe].pop_front());
      end else if (cycle > due + 2 || (cycle >= due && beat_number == 1)) begin
        fail($sformatf("pipe %0d: beat %0d of the quad sampled at edge %0d did not leave", pipe, beat_number,
                       head.drive + 1));
        void'(pending[pipe].pop_front());
      end
      return;
    end
    if (cycle < due && cycle - FIRST_BEAT_CYCLES - 1 <= unjudged_last[pipe]) begin
      return;
    end
    latency = int'(cycle - head.drive);
    if (latency != FIRST_BEAT_CYCLES + beat_number) begin
      fail($sformatf("pipe %0d: beat %0d left %0d cycles after its quad, expected %0d", pipe, beat_number, latency,
                     FIRST_BEAT_CYCLES + beat_number));
    end
    if (beat_number == 0) begin
      if (latency < latency_low) begin
        latency_low = latency;
      end
      if (latency > latency_high) begin
        latency_high = latency;
      end
    end
    measure_beat(pipe, data);
    if (head.slot.trilinear && beat_number == 0) begin
      pending[pipe][0].first_seen = 1'b1;
      pending[pipe][0].first_beat = data;
      return;
    end
    if (head.slot.trilinear) begin
      problem = pipes[pipe].check(head.quad, head.slot, head.drive + 5, head.first_beat, data);
    end else begin
      problem = pipes[pipe].check(head.quad, head.slot, head.drive + 5, data, '0);
    end
    beats_checked += head.slot.trilinear ? 2 : 1;
    if (problem != "") begin
      fail($sformatf("pipe %0d: quad %h sampled at edge %0d (slot %h):%s", pipe, head.quad, head.drive + 1,
                     head.slot, problem));
    end
    void'(pending[pipe].pop_front());
  endfunction

  // measure the activity of the merge inputs and outputs between beats
  function void measure_beat(int pipe, logic [639:0] data);
    int coordinate_changes;
    int first_changes;
    int shared;
    if (!window_open) begin
      return;
    end
    if (window_beats[pipe] == 0) begin
      window_first[pipe] = cycle;
      window_first_ns[pipe] = cycle_start_ns;
    end
    window_last[pipe] = cycle;
    window_last_ns[pipe] = cycle_end_ns;
    window_beats[pipe]++;
    shared = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      if (int'(data[37*tap+33 +: 4]) != tap) begin
        shared++;
      end
    end
    shared_taps += shared;
    if (window_has_previous[pipe]) begin
      coordinate_changes = 0;
      first_changes = 0;
      for (int tap = 0; tap < TAPS; tap++) begin
        coordinate_changes += $countones(data[37*tap+14 +: 18] ^ window_previous[pipe][37*tap+14 +: 18]);
        first_changes += $countones(data[37*tap+33 +: 4] ^ window_previous[pipe][37*tap+33 +: 4]);
      end
      coordinate_toggles += real'(coordinate_changes) / 288.0;
      first_toggles += real'(first_changes) / 64.0;
      toggle_samples++;
    end
    window_previous[pipe] = data;
    window_has_previous[pipe] = 1'b1;
  endfunction

  // choose one pipe's quad input for the next edge
  function void drive_pipe(int pipe, logic trst_n, logic mbist_mode);
    quad_t quad;
    slot_t slot;
    planned_t planned;
    bit have;
    have = 1'b0;
    if (quad_plan[pipe].size() > 0 && quad_plan[pipe][0].drive < cycle) begin
      fail($sformatf("bench: quad for pipe %0d planned in the past", pipe));
      void'(quad_plan[pipe].pop_front());
    end
    if (ready_quad_set[pipe] && tclk_ready_seen) begin
      quad = ready_quad[pipe];
      ready_quad_set[pipe] = 1'b0;
      have = 1'b1;
      if (quad_plan[pipe].size() > 0 && quad_plan[pipe][0].drive == cycle) begin
        void'(quad_plan[pipe].pop_front());
      end
    end else if (quad_plan[pipe].size() > 0 && quad_plan[pipe][0].drive == cycle) begin
      planned = quad_plan[pipe].pop_front();
      quad = planned.quad;
      have = 1'b1;
    end
    quad_valid[pipe] = have;
    if (!have) begin
      if (noisy_idle) begin
        quad_data[pipe] = {stimulus.wide(), stimulus.wide(), stimulus.wide(), stimulus.wide()};
      end
      return;
    end
    quad_data[pipe] = quad;

    // follow the quad unless it comes in reset or BIST (ignored) or in the sweep (not judged)
    if (trst_n !== 1'b1 || mbist_mode !== 1'b0) begin
      return;
    end
    if (!tclk_ready_seen) begin
      unjudged_last[pipe] = cycle;
      return;
    end
    if (last_trilinear[pipe] == cycle - 1) begin
      pipes[pipe].count_quad_drop();
      return;
    end
    slot = slot_of(quad_slot(quad));
    pending[pipe].push_back('{cycle, quad, slot, 1'b0, '0});
    if (slot.trilinear) begin
      last_trilinear[pipe] = cycle;
    end
  endfunction

  // note the update beat taken at this edge, check ready and offer the next
  function void drive_update(logic ready, logic trst_n, logic mbist_mode);
    bit [127:0] beat;
    planned_update_t planned;
    if (update_offered && update_offer_ready) begin
      planned = update_queue.pop_front();
      beat = planned.beat;
      store.update(beat, cycle);
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        pipes[pipe].cache.forget_set(cache_set(beat[20:3]), '0, 1'b0);
      end
      last_acceptance = cycle;
      updates_accepted++;
      if (window_open) begin
        window_updates++;
      end
    end
    update_offered = 1'b0;
    if (cycle > 2) begin
      if (ready !== 1'b0 && ready !== 1'b1) begin
        fail($sformatf("upd_ready is %b", ready));
      end
      if (ready === 1'b1 && (trst_n !== 1'b1 || mbist_mode === 1'b1)) begin
        fail("upd_ready is high while tclk is in reset or in BIST");
      end
      if (ready === 1'b1 && last_acceptance == cycle) begin
        fail("upd_ready is high in the cycle after an accepted beat");
      end
      if (ready === 1'b0 && tclk_ready_seen && trst_n === 1'b1 && mbist_mode === 1'b0 && check_update_rate
          && last_acceptance != cycle) begin
        fail("upd_ready is low with no beat accepted in the cycle before");
      end
    end

    // see tclk leave its sweep
    if (!tclk_ready_seen && trst_n === 1'b1 && mbist_mode === 1'b0 && cycle > clear_at) begin
      if (ready === 1'b1) begin
        tclk_ready_seen = 1'b1;
        if (cycle - tclk_released_at < SWEEP_CYCLES) begin
          fail($sformatf("upd_ready rose %0d cycles after reset, before a sweep of %0d sets could end",
                         cycle - tclk_released_at, SWEEP_CYCLES));
        end
      end else if (cycle - tclk_released_at > READY_LIMIT_CYCLES && !ready_late_reported) begin
        fail("upd_ready did not rise after reset");
        ready_late_reported = 1'b1;
      end
    end

    // offer the next beat
    if (update_queue.size() == 0 && update_filler) begin
      update_queue.push_back('{0, stimulus.filler_update(filler_slot, filler_low_set, filler_high_set)});
    end
    if (update_queue.size() > 0 && update_queue[0].not_before <= cycle) begin
      update_valid = 1'b1;
      update_data = update_queue[0].beat;
      update_offered = 1'b1;
      update_offer_ready = ready === 1'b1 && trst_n === 1'b1;
    end else begin
      update_valid = 1'b0;
      if (noisy_idle) begin
        update_data = {stimulus.wide(), stimulus.wide()};
      end
    end
  endfunction

  // plan quads by drive cycle
  function longint plan_start(int pipe);
    if (next_free[pipe] < cycle + 2) begin
      next_free[pipe] = cycle + 2;
    end
    return next_free[pipe];
  endfunction

  function void plan_quad(int pipe, quad_t quad);
    longint start;
    start = plan_start(pipe);
    quad_plan[pipe].push_back('{start, quad});
    next_free[pipe] = start + 1;
  endfunction

  // plan a quad at a given drive cycle, not before the pipe's last plan
  function void plan_at(int pipe, longint drive, quad_t quad);
    if (drive < plan_start(pipe)) begin
      fail("bench: quad planned out of order");
      return;
    end
    quad_plan[pipe].push_back('{drive, quad});
    next_free[pipe] = drive + 1;
  endfunction

  function void plan_gap(int pipe, int cycles);
    next_free[pipe] = plan_start(pipe) + cycles;
  endfunction

  function longint align_plans();
    longint latest;
    latest = cycle + 2;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (next_free[pipe] > latest) begin
        latest = next_free[pipe];
      end
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      next_free[pipe] = latest;
    end
    return latest;
  endfunction

  function longint latest_plan();
    longint latest;
    latest = 0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (next_free[pipe] > latest) begin
        latest = next_free[pipe];
      end
    end
    return latest;
  endfunction

  function void plan_update(bit [127:0] beat, longint not_before);
    update_queue.push_back('{not_before, beat});
  endfunction

  function void preload(bit [17:0] key, int min_lod, bit [63:0] resident);
    plan_update(stimulus.update_beat(1'b1, int'(key[1:0]), key, min_lod, resident), 0);
  endfunction

  // require every pipe to hit these regions from now on
  function void expect_hits(region_list_t keys);
    foreach (keys[index]) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        pipes[pipe].cache.expect_hit(keys[index]);
      end
    end
  endfunction

  // queue APB requests
  function int apb_submit(bit write, bit [11:0] address, bit [31:0] data);
    apb_requests.push_back('{write, address, data});
    apb_submitted++;
    return apb_submitted;
  endfunction

  function bit [31:0] status_value();
    return {30'd0, 1'b0, 1'b1};
  endfunction

  // compare a register read with the model
  function void judge_read(bit [11:0] address, apb_response_t response);
    register_t kind;
    int index;
    longint low;
    longint high;
    kind = decode_address(address, index);
    if (response.outcome != APB_DONE) begin
      fail($sformatf("APB read of %h did not complete (%s)", address, response.outcome.name()));
      return;
    end
    if (kind == REGISTER_NONE) begin
      if (!response.error) begin
        fail($sformatf("APB read of unmapped %h gave no pslverr", address));
      end
      return;
    end
    if (response.error) begin
      fail($sformatf("APB read of %h gave pslverr", address));
      return;
    end
    case (kind)
      REGISTER_ID: begin
        if (response.data !== ID_VALUE) begin
          fail($sformatf("ID reads %h", response.data));
        end
      end
      REGISTER_STATUS: begin
        if (response.data !== status_value()) begin
          fail($sformatf("STATUS reads %h, expected %h", response.data, status_value()));
        end
      end
      REGISTER_QUAD_DROPS: begin
        if (response.data !== 32'(pipes[index].quad_drops)) begin
          fail($sformatf("QUAD_DROPS %0d reads %0d, expected %0d", index, response.data, pipes[index].quad_drops));
        end
      end
      REGISTER_MISS_DROPS: begin
        low = pipes[index].cache.drop_low;
        high = pipes[index].cache.drop_high;
        if (low > COUNTER_LIMIT) begin
          low = COUNTER_LIMIT;
        end
        if (high > COUNTER_LIMIT) begin
          high = COUNTER_LIMIT;
        end
        if (response.data[31:16] != 0 || longint'(response.data) < low || longint'(response.data) > high) begin
          fail($sformatf("MISS_DROPS %0d reads %0d, expected %0d to %0d", index, response.data, low, high));
        end
      end
      REGISTER_SLOT: begin
        if (response.data !== {19'd0, slot_registers[index]}) begin
          fail($sformatf("SLOT %0d reads %h, expected %h", index, response.data, slot_registers[index]));
        end
      end
      default: begin
      end
    endcase
  endfunction

  // check a register write's answer and follow it in the model
  function void judge_write(bit [11:0] address, bit [31:0] value, apb_response_t response);
    register_t kind;
    int index;
    bit refused;
    kind = decode_address(address, index);
    refused = kind inside {REGISTER_NONE, REGISTER_ID, REGISTER_STATUS};
    if (kind == REGISTER_SLOT && !slot_write_allowed(value)) begin
      refused = 1'b1;
    end
    if (response.outcome != APB_DONE) begin
      fail($sformatf("APB write of %h did not complete (%s)", address, response.outcome.name()));
      return;
    end
    if (response.error != refused) begin
      fail($sformatf("APB write of %h to %h: pslverr %0d, expected %0d", value, address, response.error, refused));
    end
    if (response.error) begin
      return;
    end
    case (kind)
      REGISTER_SLOT: begin
        slot_registers[index] = value[12:0];
      end
      REGISTER_QUAD_DROPS: begin
        pipes[index].quad_drops = 0;
      end
      REGISTER_MISS_DROPS: begin
        pipes[index].cache.clear_drops();
      end
      default: begin
      end
    endcase
  endfunction

  // measure over a window
  function void open_window();
    window_open = 1'b1;
    window_start = cycle;
    window_updates = 0;
    coordinate_toggles = 0.0;
    first_toggles = 0.0;
    shared_taps = 0.0;
    toggle_samples = 0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      window_beats[pipe] = 0;
      window_has_previous[pipe] = 1'b0;
    end
  endfunction

  function void close_window();
    window_open = 1'b0;
    window_stop = cycle;
  endfunction

  function void report_lookups();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      note($sformatf("pipe %0d lookups: %0d hits, %0d misses, %0d either; first hit %0d cycles after a first miss at the soonest",
                     pipe, pipes[pipe].cache.hits, pipes[pipe].cache.misses, pipes[pipe].cache.unclear,
                     pipes[pipe].cache.soonest_fill));
    end
  endfunction
endclass

module umber_srr_tb;

  localparam real PCLK_HALF = 5.0;
  localparam int APB_WAIT_LIMIT = 80;
  localparam int SWEEP_ANSWER_WAITS = 7;

  // clocks, resets and modes
  real tclk_period;
  logic tclk;
  logic pclk;
  logic trst_n;
  logic prst_n;
  logic test_mode;
  logic scan_en;
  logic mbist_mode;
  logic [143:0] scan_in;
  wire [143:0] scan_out;
  wire mbist_done;
  wire mbist_fail;

  // quad ports
  logic qin_valid[PIPES];
  logic [229:0] qin_data[PIPES];
  wire qout_valid[PIPES];
  wire [639:0] qout_data[PIPES];

  // update port
  logic upd_valid;
  logic [127:0] upd_data;
  wire upd_ready;

  // APB
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  umber_srr dut (
    .tclk(tclk),
    .pclk(pclk),
    .trst_n(trst_n),
    .prst_n(prst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .mbist_mode(mbist_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .qin0_valid(qin_valid[0]),
    .qin0_data(qin_data[0]),
    .qin1_valid(qin_valid[1]),
    .qin1_data(qin_data[1]),
    .qin2_valid(qin_valid[2]),
    .qin2_data(qin_data[2]),
    .qin3_valid(qin_valid[3]),
    .qin3_data(qin_data[3]),
    .qout0_valid(qout_valid[0]),
    .qout0_data(qout_data[0]),
    .qout1_valid(qout_valid[1]),
    .qout1_data(qout_data[1]),
    .qout2_valid(qout_valid[2]),
    .qout2_data(qout_data[2]),
    .qout3_valid(qout_valid[3]),
    .qout3_data(qout_data[3]),
    .upd_valid(upd_valid),
    .upd_data(upd_data),
    .upd_ready(upd_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  srr_bench bench;
  srr_stimulus stimulus;
  longint cycle = 0;
  bit finished = 1'b0;
  bit pclk_stopped = 1'b0;
  bit reset_watch = 1'b0;
  bit traffic_on = 1'b0;
  realtime reset_fell_at;
  event apb_done;

  // generate the clocks
  initial begin
    tclk = 1'b0;
    tclk_period = 1.0;
    void'($value$plusargs("period_ns=%f", tclk_period));
    forever begin
      #(tclk_period / 2.0);
      tclk = ~tclk;
    end
  end

  initial begin
    pclk = 1'b0;
    #2.3;
    pclk = 1'b1;
    forever begin
      #(PCLK_HALF);
      pclk = pclk_stopped ? 1'b1 : ~pclk;
    end
  end

  // From the second tclk edge after trst_n falls, no pipe may show a beat
  // until trst_n rises. The power-up reset is left out, because its edges
  // are not counted from a fall of trst_n.
  initial begin
    forever begin
      @(negedge trst_n);
      if (!reset_watch) begin
        continue;
      end
      repeat (2) begin
        @(posedge tclk);
      end
      while (trst_n === 1'b0) begin
        @(negedge tclk);
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          if (qout_valid[pipe] !== 1'b0) begin
            bench.fail($sformatf("pipe %0d: qout_valid is %b two tclk edges after trst_n fell", pipe,
                                 qout_valid[pipe]));
          end
        end
      end
    end
  end

  always @(posedge tclk) begin
    cycle <= cycle + 1;
  end

  // judge and drive once a cycle, in the middle of the cycle
  initial begin
    forever begin
      @(negedge tclk);
      bench.start_cycle(cycle, $realtime - tclk_period / 2.0, $realtime + tclk_period / 2.0);
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        bench.observe(pipe, qout_valid[pipe], qout_data[pipe]);
      end
      bench.drive_update(upd_ready, trst_n, mbist_mode);
      upd_valid = bench.update_valid;
      upd_data = bench.update_data;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        bench.drive_pipe(pipe, trst_n, mbist_mode);
        qin_valid[pipe] = bench.quad_valid[pipe];
        qin_data[pipe] = bench.quad_data[pipe];
      end
    end
  end

  // APB master in pclk: drives at the falling edge, samples just before the
  // rising edge, and drops a transfer when prst_n resets it
  initial begin
    apb_request_t request;
    apb_response_t response;
    bit carry;
    carry = 1'b0;
    forever begin
      if (!carry) begin
        @(negedge pclk);
      end
      carry = 1'b0;
      if (bench.apb_requests.size() == 0) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        continue;
      end
      request = bench.apb_requests.pop_front();
      response.outcome = APB_ABORTED;
      response.data = '0;
      response.error = 1'b0;
      response.waits = 0;
      if (prst_n === 1'b1) begin
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = request.write;
        apb_paddr = request.address;
        apb_pwdata = request.data;
        @(negedge pclk);
        if (prst_n === 1'b1) begin
          apb_penable = 1'b1;
          forever begin
            #(PCLK_HALF - 0.1);
            if (prst_n !== 1'b1) begin
              break;
            end
            if (trst_n !== 1'b1 && apb_pready !== 1'b0) begin
              bench.fail("apb_pready is not low during a reset");
            end
            if (apb_pready === 1'b1) begin
              response.outcome = APB_DONE;
              response.finished = $realtime;
              response.data = apb_prdata;
              response.error = apb_pslverr;
              if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) begin
                bench.fail($sformatf("apb_pslverr is %b", apb_pslverr));
              end
              break;
            end
            if (apb_pready !== 1'b0) begin
              bench.fail($sformatf("apb_pready is %b", apb_pready));
            end
            @(negedge pclk);
            response.waits++;
            if (response.waits > APB_WAIT_LIMIT) begin
              response.outcome = APB_TIMEOUT;
              break;
            end
          end
        end
        if (response.outcome == APB_DONE) begin
          carry = 1'b1;
          @(negedge pclk);
        end
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
      if (response.outcome != APB_DONE) begin
        response.finished = $realtime;
      end
      bench.apb_finished++;
      bench.apb_responses[bench.apb_finished] = response;
      ->apb_done;
    end
  end

  // run one APB transfer through the master
  task automatic apb_do(input bit write, input bit [11:0] address, input bit [31:0] data,
                        output apb_response_t response);
    int ticket;
    ticket = bench.apb_submit(write, address, data);
    while (bench.apb_finished < ticket) begin
      @(apb_done);
    end
    response = bench.apb_responses[ticket];
    bench.apb_responses.delete(ticket);
  endtask

  task automatic check_read(input bit [11:0] address);
    apb_response_t response;
    apb_do(1'b0, address, '0, response);
    bench.judge_read(address, response);
  endtask

  task automatic check_write(input bit [11:0] address, input bit [31:0] value);
    apb_response_t response;
    apb_do(1'b1, address, value, response);
    bench.judge_write(address, value, response);
  endtask

  // wait for the plans, the update queue or tclk
  task automatic wait_cycles(int cycles);
    repeat (cycles) begin
      @(negedge tclk);
    end
  endtask

  task automatic wait_quads();
    longint latest;
    latest = bench.latest_plan();
    while (cycle < latest + FIRST_BEAT_CYCLES + 4) begin
      @(negedge tclk);
    end
  endtask

  task automatic wait_updates();
    while (bench.update_queue.size() > 0) begin
      @(negedge tclk);
    end
    wait_cycles(2);
  endtask

  // The bridge learns that tclk is ready through a synchronizer into pclk, so
  // APB answers pslverr for a few pclk cycles after upd_ready rises.
  task automatic wait_ready();
    while (!bench.tclk_ready_seen) begin
      @(negedge tclk);
    end
    wait_cycles(2);
    #(4 * 2 * PCLK_HALF);
  endtask

  // bind a slot while no quad is in flight, then let the pipe copies follow
  task automatic program_slot(int index, slot_t slot);
    wait_quads();
    check_write(12'h100 + 12'(4 * index), {19'd0, slot});
    check_read(12'h100 + 12'(4 * index));
    wait_cycles(40);
  endtask

  task automatic check_counters();
    wait_quads();
    wait_cycles(30);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      check_read(12'h010 + 12'(4 * pipe));
      check_read(12'h020 + 12'(4 * pipe));
    end
  endtask

  task automatic clear_counters();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      check_write(12'h010 + 12'(4 * pipe), stimulus.word());
      check_write(12'h020 + 12'(4 * pipe), stimulus.word());
    end
  endtask

  // Warm every pipe's cache with one quad per region, in two rounds, because
  // two regions of one set missed close together can pick the same invalid
  // way, so that the later fill evicts the earlier. Then require hits.
  task automatic warm_regions(region_list_t keys, int lod_low, int lod_high);
    for (int round = 0; round < 2; round++) begin
      foreach (keys[index]) begin
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          bench.plan_quad(pipe, stimulus.region_quad(keys[index], lod_low, lod_high));
          bench.plan_gap(pipe, 7);
        end
      end
      wait_quads();
      wait_cycles(FILL_BOUND_CYCLES);
    end
    bench.expect_hits(keys);
  endtask

  // pulse the resets, a quarter period after a tclk rising edge
  task automatic pulse_reset(bit tclk_side, bit pclk_side, real length);
    reset_fell_at = $realtime;
    if (tclk_side) begin
      trst_n = 1'b0;
      bench.tclk_reset_started();
    end
    if (pclk_side) begin
      prst_n = 1'b0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
    #(length);
    if (tclk_side) begin
      trst_n = 1'b1;
      bench.tclk_released_at = cycle;
    end
    if (pclk_side) begin
      prst_n = 1'b1;
    end
  endtask

  task automatic align_to_tclk();
    @(posedge tclk);
    #(tclk_period * 0.25);
  endtask

  // read every bank every cycle, hitting regions with a hole per pixel, with updates at full rate
  task automatic test_virus();
    region_list_t keys;
    bit [17:0] key;
    int quads;
    real rate;
    real least_rate;
    longint cycles;
    realtime steady_start_ns;
    realtime steady_end_ns;
    quads = 3000;
    bench.note("binding slot 1 (16384 x 16384, tail 8) and slot 62 for updates");
    program_slot(1, make_slot(14, 14, 8, 1'b0));
    program_slot(62, make_slot(12, 12, 6, 1'b0));
    bench.note("preloading 32 regions through the update port");
    for (int region_y = 0; region_y < 4; region_y++) begin
      for (int region_x = 0; region_x < 8; region_x++) begin
        key = region_key(1, 0, region_y, region_x);
        keys.push_back(key);
        bench.preload(key, stimulus.range(1, 4), stimulus.parity_hole_residency());
      end
    end
    wait_updates();
    bench.note("warming the four caches");
    warm_regions(keys, 0, 15);
    bench.note($sformatf("running %0d quads a pipe at one a cycle with updates at full rate", quads));
    bench.filler_slot = 62;
    bench.filler_low_set = 7'h40;
    bench.filler_high_set = 7'h7f;
    bench.update_filler = 1'b1;
    wait_cycles(4);
    void'(bench.align_plans());
    bench.open_window();
    for (int index = 0; index < quads; index++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        bench.plan_quad(pipe, stimulus.corner_quad(1, 0, stimulus.range(1, 63), stimulus.range(1, 31), 0, 15));
      end
    end
    wait_quads();
    bench.close_window();
    bench.update_filler = 1'b0;
    wait_updates();
    least_rate = 2.0;
    steady_start_ns = 0.0;
    steady_end_ns = 1.0e12;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (bench.window_first_ns[pipe] > steady_start_ns) begin
        steady_start_ns = bench.window_first_ns[pipe];
      end
      if (bench.window_last_ns[pipe] < steady_end_ns) begin
        steady_end_ns = bench.window_last_ns[pipe];
      end
      rate = real'(bench.window_beats[pipe]) / real'(bench.window_last[pipe] - bench.window_first[pipe] + 1);
      if (rate < least_rate) begin
        least_rate = rate;
      end
      if (bench.window_beats[pipe] != quads) begin
        bench.fail($sformatf("pipe %0d: %0d beats in the window, expected %0d", pipe, bench.window_beats[pipe], quads));
      end
    end
    cycles = bench.window_stop - bench.window_start;
    $display("FIGURE quads_per_cycle %0.3f", least_rate);
    $display("FIGURE latency_min_cycles %0d", bench.latency_low);
    $display("FIGURE latency_max_cycles %0d", bench.latency_high);
    $display("FIGURE merge_toggle_rate %0.3f", bench.coordinate_toggles / real'(bench.toggle_samples));
    $display("FIGURE merge_first_toggle_rate %0.3f", bench.first_toggles / real'(bench.toggle_samples));
    $display("FIGURE merge_shared_taps %0.2f", bench.shared_taps / real'(4 * quads));
    $display("FIGURE updates_per_cycle %0.3f", real'(bench.window_updates) / real'(cycles));
    $display("FIGURE cycles %0d", cycles);

    // bound the power window by the cycles in which every pipe delivers
    $display("FIGURE virus_start_ns %0.1f", steady_start_ns);
    $display("FIGURE virus_end_ns %0.1f", steady_end_ns);
    bench.report_lookups();
    check_counters();
  endtask

  // run trilinear quads with a hole in each mip
  task automatic test_trilinear();
    region_list_t keys;
    bit [17:0] key;
    int quads;
    real cycles_per_quad;
    real worst;
    quads = 400;
    bench.note("binding slot 2 (4096 x 4096, tail 6, trilinear) and slot 3 (bilinear)");
    program_slot(2, make_slot(12, 12, 6, 1'b1));
    program_slot(3, make_slot(12, 12, 6, 1'b0));
    bench.note("preloading mips 1 and 2 with a hole in every 2x2 block");
    for (int region_y = 0; region_y < 2; region_y++) begin
      for (int region_x = 0; region_x < 2; region_x++) begin
        key = region_key(2, 1, region_y, region_x);
        keys.push_back(key);
        bench.preload(key, stimulus.range(2, 4), stimulus.parity_hole_residency());
      end
    end
    key = region_key(2, 2, 0, 0);
    keys.push_back(key);
    bench.preload(key, stimulus.range(3, 5), stimulus.parity_hole_residency());
    wait_updates();

    bench.note("cold caches: trilinear quads every other cycle");
    void'(bench.align_plans());
    for (int index = 0; index < 100; index++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        bench.plan_quad(pipe, stimulus.corner_quad(2, 1, 2 * stimulus.range(1, 7), 2 * stimulus.range(1, 7), 16, 31));
        bench.plan_gap(pipe, 1);
      end
    end
    wait_quads();
    wait_cycles(FILL_BOUND_CYCLES);
    bench.expect_hits(keys);

    bench.note($sformatf("warm caches: %0d trilinear quads a pipe at the full rate", quads));
    void'(bench.align_plans());
    bench.open_window();
    for (int index = 0; index < quads; index++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        bench.plan_quad(pipe, stimulus.corner_quad(2, 1, 2 * stimulus.range(1, 7), 2 * stimulus.range(1, 7), 16, 31));
        bench.plan_gap(pipe, 1);
      end
    end
    wait_quads();
    bench.close_window();
    worst = 0.0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      cycles_per_quad = real'(bench.window_last[pipe] - bench.window_first[pipe] + 1) / real'(quads);
      if (cycles_per_quad > worst) begin
        worst = cycles_per_quad;
      end
    end
    $display("FIGURE trilinear_cycles_per_quad %0.3f", worst);
    $display("FIGURE latency_min_cycles %0d", bench.latency_low);
    $display("FIGURE latency_max_cycles %0d", bench.latency_high);

    bench.note("quads in the cycle after a trilinear quad are dropped and counted");
    clear_counters();
    void'(bench.align_plans());
    for (int index = 0; index < 30; index++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        bench.plan_quad(pipe, stimulus.corner_quad(2, 1, 2 * stimulus.range(1, 7), 2 * stimulus.range(1, 7), 16, 31));
        if (stimulus.range(0, 1) == 1) begin
          bench.plan_quad(pipe, stimulus.corner_quad(3, 6, 4, 4, 96, 120));
        end else begin
          bench.plan_quad(pipe, stimulus.corner_quad(2, 1, 2 * stimulus.range(1, 7), 2 * stimulus.range(1, 7), 16, 31));
        end
        bench.plan_gap(pipe, pipe);
      end
    end
    check_counters();

    // The second pass must carry the first pass's clamp and the reverse,
    // so each mip in turn is made fully resident.
    for (int whole = 2; whole >= 1; whole--) begin
      bench.note($sformatf("a hole in one mip only: mip %0d fully resident", whole));
      foreach (keys[index]) begin
        bench.preload(keys[index], int'(keys[index][11:8]) + stimulus.range(1, 3),
                      int'(keys[index][11:8]) == whole ? '1 : stimulus.parity_hole_residency());
      end
      wait_updates();
      wait_cycles(40);
      warm_regions(keys, 16, 31);
      for (int index = 0; index < 100; index++) begin
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          bench.plan_quad(pipe, stimulus.corner_quad(2, 1, 2 * stimulus.range(1, 7), 2 * stimulus.range(1, 7), 16, 31));
          bench.plan_gap(pipe, 1);
        end
      end
      wait_quads();
    end
    bench.report_lookups();
  endtask

  // race misses, fills, updates and lookups
  task automatic test_coherence();
    bit [17:0] first_key;
    bit [17:0] second_key;
    region_list_t keys;
    region_list_t pair_keys;
    bit [17:0] key;
    bit [17:0] other;
    longint start;
    quad_t quad;
    int total_drops;
    apb_response_t response;
    longint overload_start;
    longint overload_updates;

    bench.note("binding slot 3 (16384 x 16384, tail 8), slot 4 for the overload and slot 62");
    program_slot(3, make_slot(14, 14, 8, 1'b0));
    program_slot(4, make_slot(14, 14, 8, 1'b0));
    program_slot(62, make_slot(12, 12, 6, 1'b0));
    for (int region_x = 0; region_x < 4; region_x++) begin
      bench.preload(region_key(3, 0, 0, region_x), 2 + region_x, stimulus.wide());
    end
    wait_updates();

    bench.note("two new regions in one quad: the lower bank's is queued and the other dropped");
    first_key = region_key(3, 0, 0, 1);
    second_key = region_key(3, 0, 0, 0);
    quad = stimulus.two_region_quad(3, 0, 8, 2);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      bench.plan_quad(pipe, quad);
    end
    wait_quads();
    wait_cycles(FILL_BOUND_CYCLES);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      bench.pipes[pipe].cache.expect_hit(first_key);
      bench.pipes[pipe].cache.expect_miss(second_key);
      bench.plan_quad(pipe, quad);
    end
    wait_quads();
    wait_cycles(FILL_BOUND_CYCLES);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      bench.pipes[pipe].cache.expect_hit(second_key);
      bench.plan_quad(pipe, quad);
    end
    check_counters();

    bench.note("one region missed in 20 cycles in a row takes one entry and drops nothing");
    key = region_key(3, 0, 0, 2);
    for (int index = 0; index < 20; index++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        bench.plan_quad(pipe, stimulus.corner_quad(3, 0, 20, 4, 0, 15));
      end
    end
    wait_quads();
    wait_cycles(FILL_BOUND_CYCLES);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      bench.pipes[pipe].cache.expect_hit(key);
      bench.plan_quad(pipe, stimulus.corner_quad(3, 0, 20, 4, 0, 15));
    end
    check_counters();

    bench.note("an update of a region lands 0 to 31 cycles after its miss");
    keys.delete();
    for (int index = 0; index < 32; index++) begin
      key = region_key(3, 0, 4 + index / 8, index % 8);
      keys.push_back(key);
      bench.preload(key, 1, stimulus.wide());
    end
    wait_updates();
    start = bench.align_plans() + 4;
    for (int index = 0; index < 32; index++) begin
      bench.plan_at(index % 4, start + 40 * index, stimulus.region_quad(keys[index], 0, 15));
      bench.plan_update(stimulus.update_beat(1'b1, int'(keys[index][1:0]), keys[index], stimulus.range(2, 7),
                                             stimulus.wide()), start + 40 * index + index);
    end
    wait_quads();
    wait_updates();
    warm_regions(keys, 0, 15);
    foreach (keys[index]) begin
      bench.plan_quad(index % 4, stimulus.region_quad(keys[index], 0, 15));
    end
    wait_quads();

    bench.note("a fill, an invalidation and a lookup meet on one set");
    for (int index = 0; index < 40; index++) begin
      key = region_key(3, 0, 8 + index / 16, index % 16);
      other = key ^ 18'h00081;
      pair_keys.push_back(key);
      pair_keys.push_back(other);
      bench.preload(key, 2, stimulus.wide());
      bench.preload(other, 3, stimulus.wide());
    end
    wait_updates();
    start = bench.align_plans() + 4;
    for (int index = 0; index < 40; index++) begin
      key = pair_keys[2 * index];
      other = pair_keys[2 * index + 1];
      for (int step = 0; step < 64; step++) begin
        bench.plan_at(index % 4, start + 24 * index + step, stimulus.region_quad(step % 2 == 0 ? key : other, 0, 15));
      end
      bench.plan_update(stimulus.update_beat(1'b1, int'(key[1:0]), key, stimulus.range(1, 6), stimulus.wide()),
                        start + 24 * index + 8 + index);
    end
    wait_quads();
    wait_updates();
    warm_regions(pair_keys, 0, 15);
    foreach (pair_keys[index]) begin
      bench.plan_quad(index % 4, stimulus.region_quad(pair_keys[index], 0, 15));
    end
    wait_quads();

    bench.note("back-to-back updates of one region under lookups every cycle");
    key = region_key(3, 0, 12, 5);
    other = key ^ 18'h00081;
    bench.preload(key, 1, stimulus.wide());
    wait_updates();
    start = bench.align_plans();
    for (int step = 0; step < 160; step++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        bench.plan_quad(pipe, stimulus.corner_quad(3, 0, 8 * 5 + 4, 8 * 12 + 4, 0, 15));
      end
    end
    for (int step = 0; step < 60; step++) begin
      case (step % 5)
        0: bench.plan_update(stimulus.update_beat(1'b0, int'(key[1:0]), key, 0, '0), start);
        1: bench.plan_update(stimulus.update_beat(1'b1, 3 - int'(key[1:0]), key, stimulus.range(0, 8), stimulus.wide()),
                             start);
        2: bench.plan_update(stimulus.update_beat(1'b1, int'(key[1:0]), other, stimulus.range(0, 8), stimulus.wide()),
                             start);
        default: bench.plan_update(stimulus.update_beat(1'b1, int'(key[1:0]), key, stimulus.range(0, 8),
                                                        stimulus.wide()), start);
      endcase
    end
    wait_quads();
    wait_updates();
    keys.delete();
    keys.push_back(key);
    warm_regions(keys, 0, 15);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      bench.plan_quad(pipe, stimulus.corner_quad(3, 0, 8 * 5 + 4, 8 * 12 + 4, 0, 15));
    end
    check_counters();
    clear_counters();

    bench.note("overload: a new region every cycle on every pipe with updates at full rate");
    bench.filler_slot = 62;
    bench.filler_low_set = 7'h00;
    bench.filler_high_set = 7'h7f;
    bench.update_filler = 1'b1;
    void'(bench.align_plans());
    overload_start = bench.updates_accepted;
    for (int index = 0; index < 200; index++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        key = 18'((index * 37 + pipe * 61) % 256);
        bench.plan_quad(pipe, stimulus.region_quad(region_key(4, 0, int'(key[7:4]), int'(key[3:0])), 0, 15));
      end
    end
    wait_quads();
    bench.update_filler = 1'b0;
    overload_updates = bench.updates_accepted - overload_start;
    wait_updates();
    wait_cycles(FILL_BOUND_CYCLES);
    check_counters();
    total_drops = 0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      apb_do(1'b0, 12'h020 + 12'(4 * pipe), '0, response);
      total_drops += int'(response.data);
    end
    bench.note($sformatf("overload: %0d cycles with a dropped miss over the pipes, %0d updates", total_drops,
                         overload_updates));
    if (total_drops < 3 * 200 + int'(overload_updates) - 4 * 32 - 64) begin
      bench.fail($sformatf("only %0d dropped misses under an overload that the fill path cannot serve", total_drops));
    end
    clear_counters();
    check_counters();

    bench.note("the pipes recover: fresh regions hit after one miss each");
    keys.delete();
    for (int index = 0; index < 16; index++) begin
      key = region_key(4, 0, index, (3 * index) % 16);
      keys.push_back(key);
      bench.preload(key, stimulus.range(1, 7), stimulus.wide());
    end
    wait_updates();
    wait_cycles(40);
    warm_regions(keys, 0, 15);
    foreach (keys[index]) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        bench.plan_quad(pipe, stimulus.region_quad(keys[index], 0, 15));
      end
    end
    check_counters();
    bench.report_lookups();
  endtask

  // plan corner quads of slot 5 at mips below a level
  task automatic plan_slot_five(int mips, int rounds);
    for (int round = 0; round < rounds; round++) begin
      for (int mip = 0; mip < mips; mip++) begin
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          bench.plan_quad(pipe, stimulus.corner_quad(5, mip, stimulus.range(1, 12) >> (mip > 2 ? 2 : 0),
                                                     stimulus.range(1, 12) >> (mip > 2 ? 2 : 0), 16 * mip, 16 * mip + 15));
          bench.plan_quad(pipe, stimulus.random_quad(5, 0));
          bench.plan_gap(pipe, 3);
        end
      end
      wait_quads();
      wait_cycles(FILL_BOUND_CYCLES);
    end
  endtask

  // rebind a slot after the MMU removes its regions
  task automatic test_rebind();
    region_list_t keys;
    bit [17:0] key;
    bench.note("binding slot 5 (4096 x 4096, tail 5) with two regions present");
    program_slot(5, make_slot(12, 12, 5, 1'b0));
    for (int region_x = 0; region_x < 2; region_x++) begin
      key = region_key(5, 0, 0, region_x);
      keys.push_back(key);
      bench.preload(key, 2, stimulus.parity_hole_residency());
    end
    wait_updates();

    bench.note("caching present and absent regions at mips 0 to 4");
    plan_slot_five(5, 3);

    bench.note("removing the present regions, then rebinding slot 5 to 16384 x 16384 with tail 8");
    foreach (keys[index]) begin
      bench.plan_update(stimulus.update_beat(1'b0, int'(keys[index][1:0]), keys[index], 0, '0), 0);
    end
    wait_updates();
    wait_cycles(40);
    program_slot(5, make_slot(14, 14, 8, 1'b0));
    plan_slot_five(8, 2);

    bench.note("rebinding slot 5 to 1024 x 1024 with tail 2 and trilinear");
    program_slot(5, make_slot(10, 10, 2, 1'b1));
    for (int index = 0; index < 40; index++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        bench.plan_quad(pipe, stimulus.random_quad(5, index % 3));
        bench.plan_gap(pipe, 1);
      end
    end
    wait_quads();

    bench.note("rebinding slot 5 back to 4096 x 4096 with tail 5: cached absent regions take the new tail");
    program_slot(5, make_slot(12, 12, 5, 1'b0));
    plan_slot_five(6, 2);
    check_counters();
    bench.report_lookups();
  endtask

  // try the edge cases of the footprint, bank select and clamp
  task automatic test_edge();
    int slot_index;
    bench.note("binding slots of assorted shapes");
    program_slot(10, make_slot(14, 14, 8, 1'b0));
    program_slot(11, make_slot(12, 8, 3, 1'b0));
    program_slot(12, make_slot(0, 0, 0, 1'b0));
    program_slot(13, make_slot(8, 14, 8, 1'b0));
    program_slot(14, make_slot(11, 11, 0, 1'b0));
    program_slot(15, make_slot(14, 14, 8, 1'b1));
    program_slot(16, make_slot(7, 7, 0, 1'b1));
    program_slot(17, make_slot(14, 13, 8, 1'b0));

    bench.note("preloading regions of slots 10, 11, 13, 15 and 17 at low mips");
    for (int mip = 0; mip < 4; mip++) begin
      for (int region = 0; region < 6; region++) begin
        bench.preload(region_key(10, mip, region % 2, region / 2), stimulus.range(0, 8), stimulus.wide());
        bench.preload(region_key(15, mip, region / 3, region % 3), stimulus.range(0, 8), stimulus.wide());
        bench.preload(region_key(17, mip, region % 3, region / 3), stimulus.range(0, 15), stimulus.wide());
      end
      bench.preload(region_key(11, mip, 0, mip), stimulus.range(0, 3), stimulus.wide());
      bench.preload(region_key(13, mip, mip, 0), stimulus.range(0, 8), stimulus.wide());
    end
    wait_updates();

    bench.note("LODs in the tail, beyond the last mip and with fractions");
    for (int index = 0; index < 120; index++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        slot_index = stimulus.range(10, 17);
        bench.plan_quad(pipe, stimulus.random_quad(slot_index, index % 3));
      end
    end
    wait_quads();

    bench.note("quads that straddle an integer LOD and quads wider than 2x2 tiles");
    for (int index = 0; index < 200; index++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        slot_index = (index % 2 == 0) ? 10 : 17;
        bench.plan_quad(pipe, stimulus.random_quad(slot_index, 1));
        bench.plan_quad(pipe, stimulus.edge_quad(slot_index));
      end
    end
    wait_quads();
    wait_cycles(FILL_BOUND_CYCLES);
    for (int index = 0; index < 200; index++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        bench.plan_quad(pipe, stimulus.edge_quad(index % 2 == 0 ? 10 : 17));
        bench.plan_quad(pipe, stimulus.edge_quad(11 + 2 * (index % 2)));
      end
    end
    wait_quads();

    bench.note("texture edges and wrap");
    for (int index = 0; index < 100; index++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        slot_index = stimulus.range(10, 17);
        bench.plan_quad(pipe, stimulus.wrap_quad(slot_index, bench.slot_of(slot_index)));
      end
    end
    wait_quads();

    bench.note("quads right after trilinear quads");
    clear_counters();
    for (int index = 0; index < 60; index++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        bench.plan_quad(pipe, stimulus.random_quad((index % 2 == 0) ? 15 : 16, 1));
        bench.plan_quad(pipe, stimulus.random_quad(stimulus.range(10, 17), index % 3));
        bench.plan_gap(pipe, stimulus.range(0, 2));
      end
    end
    check_counters();
    bench.report_lookups();
  endtask

  // mix random quads, updates and counter reads
  task automatic test_random();
    region_list_t keys;
    bit [17:0] key;
    int slot_index;
    bench.note("binding five slots and preloading regions");
    program_slot(8, make_slot(14, 14, 8, 1'b0));
    program_slot(9, make_slot(12, 10, 5, 1'b1));
    program_slot(10, make_slot(9, 9, 2, 1'b0));
    program_slot(11, make_slot(14, 7, 7, 1'b0));
    program_slot(12, make_slot(0, 0, 0, 1'b0));
    for (int index = 0; index < 48; index++) begin
      slot_index = stimulus.range(8, 11);
      key = region_key(slot_index, stimulus.range(0, 2), stimulus.range(0, 1), stimulus.range(0, 1));
      keys.push_back(key);
      bench.plan_update(stimulus.update_beat(1'b1, stimulus.range(0, 3), key,
                                             stimulus.range(0, 9) == 9 ? 15 : stimulus.range(0, 7), stimulus.wide()), 0);
    end
    wait_updates();
    bench.noisy_idle = 1'b1;
    for (int round = 0; round < 4; round++) begin
      bench.note($sformatf("round %0d: random quads with random updates of the regions in use", round));
      void'(bench.align_plans());
      for (int index = 0; index < 400; index++) begin
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          if (stimulus.range(0, 9) < 7) begin
            slot_index = stimulus.range(8, 12);
            if (stimulus.range(0, 3) == 0) begin
              bench.plan_quad(pipe, stimulus.random_quad(slot_index, stimulus.range(0, 2)));
            end else begin
              bench.plan_quad(pipe, stimulus.near_key_quad(keys[stimulus.range(0, keys.size() - 1)]));
            end
          end else begin
            bench.plan_gap(pipe, 1);
          end
        end
        if (stimulus.range(0, 3) == 0) begin
          key = keys[stimulus.range(0, keys.size() - 1)];
          bench.plan_update(stimulus.update_beat(stimulus.range(0, 4) != 0, stimulus.range(0, 3), key,
                                                 stimulus.range(0, 8), stimulus.wide()), 0);
        end
      end
      wait_quads();
      wait_updates();
      check_counters();
      clear_counters();
    end
    bench.noisy_idle = 1'b0;
    bench.report_lookups();
  endtask

  // Fill tests. Each region is written with every tile resident and a
  // min-LOD below the tail, so a hit and a miss give different beats.
  localparam int FILL_VISIBLE_CYCLES = 32;
  localparam int LARGEST_QUEUE = 32;
  localparam int LOOKUP_CYCLES = 5;
  int fill_slots[8] = '{5, 10, 21, 42, 63, 33, 17, 48};
  bit [STORE_WAYS-1:0] store_ways_used[bit [7:0]];
  int store_way_of[bit [17:0]];

  task automatic bind_fill_slots();
    foreach (fill_slots[index]) begin
      program_slot(fill_slots[index], make_slot(14, 14, 8, 1'b0));
    end
  endtask

  // write a region into the lowest free way of its store set
  function void place_region(bit [17:0] key);
    bit [7:0] set;
    set = store_set(key);
    if (!store_ways_used.exists(set)) begin
      store_ways_used[set] = '0;
    end
    if (&store_ways_used[set]) begin
      bench.fail($sformatf("bench: store set %h has no free way for %h", set, key));
      return;
    end
    for (int way = STORE_WAYS - 1; way >= 0; way--) begin
      if (!store_ways_used[set][way]) begin
        store_way_of[key] = way;
      end
    end
    store_ways_used[set][store_way_of[key]] = 1'b1;
    bench.plan_update(stimulus.update_beat(1'b1, store_way_of[key], key, stimulus.range(0, 7), '1), 0);
  endfunction

  // rewrite a placed region, which invalidates its cache set in every pipe
  function void rewrite_region(bit [17:0] key);
    bench.plan_update(stimulus.update_beat(1'b1, store_way_of[key], key, stimulus.range(0, 7), '1), 0);
  endfunction

  // remove a placed region, which also invalidates its cache set
  function void remove_region(bit [17:0] key);
    bench.plan_update(stimulus.update_beat(1'b0, store_way_of[key], key, 0, '0), 0);
    store_ways_used[store_set(key)][store_way_of[key]] = 1'b0;
    store_way_of.delete(key);
  endfunction

  function void expect_misses(region_list_t keys);
    foreach (keys[index]) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        bench.pipes[pipe].cache.expect_miss(keys[index]);
      end
    end
  endfunction

  // look up every key once on every pipe, one key a cycle
  task automatic probe_keys(region_list_t keys);
    foreach (keys[index]) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        bench.plan_quad(pipe, stimulus.probe_quad(keys[index]));
      end
    end
    wait_quads();
  endtask

  // Look up each key alone, which misses, and again once the specification's
  // bound has passed, which must hit. Every pipe runs the same plan.
  task automatic fetch_keys(region_list_t keys);
    longint start;
    longint drive;
    start = bench.align_plans() + 2;
    foreach (keys[index]) begin
      drive = start + (FILL_VISIBLE_CYCLES + 1) * index;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        bench.plan_at(pipe, drive, stimulus.probe_quad(keys[index]));
        bench.pipes[pipe].cache.expect_hit_from(keys[index], drive + LOOKUP_CYCLES + FILL_VISIBLE_CYCLES);
        bench.plan_at(pipe, drive + FILL_VISIBLE_CYCLES, stimulus.probe_quad(keys[index]));
      end
    end
    wait_quads();
  endtask

  // Look up each key alone on one pipe at a time, in an order in which every
  // pipe follows every other once in the round robin.
  task automatic fetch_alone(region_list_t keys);
    int order[13] = '{0, 1, 2, 3, 0, 2, 1, 3, 2, 0, 3, 1, 0};
    int pipe;
    longint start;
    longint drive;
    start = bench.align_plans() + 2;
    foreach (keys[index]) begin
      pipe = order[index % 13];
      drive = start + (FILL_VISIBLE_CYCLES + 1) * index;
      bench.plan_at(pipe, drive, stimulus.probe_quad(keys[index]));
      bench.pipes[pipe].cache.expect_hit_from(keys[index], drive + LOOKUP_CYCLES + FILL_VISIBLE_CYCLES);
      bench.plan_at(pipe, drive + FILL_VISIBLE_CYCLES, stimulus.probe_quad(keys[index]));
    end
    wait_quads();
  endtask

  // wait until every entry that a full queue can hold has been filled
  task automatic drain_queues();
    wait_quads();
    wait_cycles(FILL_VISIBLE_CYCLES * (LARGEST_QUEUE + 1));
  endtask

  // read the miss drop counter of every pipe
  task automatic read_miss_drops(output int drops[PIPES]);
    apb_response_t response;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      apb_do(1'b0, 12'h020 + 12'(4 * pipe), '0, response);
      bench.judge_read(12'h020 + 12'(4 * pipe), response);
      drops[pipe] = int'(response.data[15:0]);
    end
  endtask

  // Merging: a key that several banks request in one cycle, or that is
  // requested again while it waits in the queue, takes one entry and drops
  // nothing.
  task automatic test_merging(bit [6:0] first_set);
    bit [6:0] pair_sets[6] = '{7'h54, 7'h55, 7'h56, 7'h57, 7'h5a, 7'h5b};
    region_list_t pairs;
    int pair_banks[$];
    bit [17:0] shared;
    bit [17:0] right;
    bit [17:0] left;
    region_list_t keys;
    int drops[PIPES];
    quad_t quad;

    for (int first_bank = 0; first_bank < BANKS; first_bank++) begin
      for (int second_bank = first_bank + 1; second_bank < BANKS; second_bank++) begin
        pairs.push_back(stimulus.set_key(fill_slots[pairs.size() + 2], pair_sets[pairs.size()],
                                         1'(second_bank % 2)));
        pair_banks.push_back(4 * first_bank + second_bank);
      end
    end
    shared = stimulus.set_key(fill_slots[0], first_set, 1'b0);
    right = stimulus.set_key(fill_slots[1], first_set + 7'd1, 1'b0);
    if (right[3:0] == 4'd0) begin
      right[3:0] = 4'd1;
    end
    left = right;
    left[3:0] = right[3:0] - 4'd1;
    keys = {pairs, shared, right, left};
    foreach (keys[index]) begin
      place_region(keys[index]);
    end
    wait_updates();
    wait_cycles(40);
    clear_counters();

    bench.note("every pair of banks, then all four, miss one region in one cycle: one entry, no drop");
    foreach (pairs[index]) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        bench.plan_quad(pipe, stimulus.pair_quad(pairs[index], pair_banks[index] / 4, pair_banks[index] % 4));
      end
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      bench.plan_quad(pipe, stimulus.corner_quad(int'(shared[17:12]), 0, 8 * int'(shared[3:0]) + 4,
                                                 8 * int'(shared[7:4]) + 4, 0, 15));
    end
    wait_quads();
    wait_cycles(FILL_VISIBLE_CYCLES);
    read_miss_drops(drops);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (drops[pipe] != 0) begin
        bench.fail($sformatf("pipe %0d: MISS_DROPS reads %0d after regions missed on several banks at once", pipe,
                             drops[pipe]));
      end
    end

    bench.note("two new regions three cycles in a row: one drop, then both are queued");
    quad = stimulus.two_region_quad(int'(right[17:12]), 0, 8 * int'(right[3:0]), 8 * int'(right[7:4]) + 2);
    for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        bench.plan_quad(pipe, quad);
      end
    end
    wait_quads();
    wait_cycles(FILL_VISIBLE_CYCLES);
    read_miss_drops(drops);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (drops[pipe] != 1) begin
        bench.fail($sformatf("pipe %0d: MISS_DROPS reads %0d after a queued region met a new one, expected 1", pipe,
                             drops[pipe]));
      end
    end
    bench.expect_hits(keys);
    probe_keys(keys);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      bench.plan_quad(pipe, quad);
    end
    wait_quads();

    // clear the sets for the tests that follow
    foreach (keys[index]) begin
      remove_region(keys[index]);
    end
    wait_updates();
    wait_cycles(40);
    clear_counters();
  endtask

  // A miss of one pipe alone is filled within the bound, whichever pipe the
  // round robin served last. The sets are cleared afterwards.
  task automatic test_alone(int count, bit [6:0] first_set);
    region_list_t keys;
    for (int index = 0; index < count; index++) begin
      keys.push_back(stimulus.set_key(fill_slots[(index + 1) % 8], first_set + 7'(index), 1'(stimulus.range(0, 1))));
      place_region(keys[index]);
    end
    wait_updates();
    wait_cycles(40);
    bench.note($sformatf("one pipe at a time misses, and hits %0d cycles later", FILL_VISIBLE_CYCLES));
    fetch_alone(keys);
    foreach (keys[index]) begin
      remove_region(keys[index]);
    end
    wait_updates();
    wait_cycles(40);
  endtask

  // A fill meets a lookup of the other region of its set. One region is
  // looked up every cycle on one bank while a new region of the set misses,
  // so exactly one lookup falls in the cycle of the fill, reads the region's
  // way as invalid and misses. Each bank is tried with the region in either
  // way. The sets are cleared afterwards.
  task automatic test_collision(bit [6:0] first_set);
    region_list_t first_keys;
    region_list_t second_keys;
    region_list_t watched;
    region_list_t filled;
    region_list_t every;
    bit [6:0] set;
    longint start;
    int lookups;
    int hits;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int way = 0; way < 2; way++) begin
        set = first_set + 7'(2 * bank + way);
        watched.push_back(stimulus.set_key(fill_slots[(2 * bank + way) % 8], set, 1'(stimulus.range(0, 1))));
        filled.push_back(stimulus.set_key(fill_slots[(2 * bank + way + 3) % 8], set, 1'b0));
        if (way == 0) begin
          first_keys.push_back(watched[watched.size() - 1]);
        end else begin
          first_keys.push_back(stimulus.set_key(fill_slots[(2 * bank + way + 5) % 8], set, 1'(stimulus.range(0, 1))));
          second_keys.push_back(watched[watched.size() - 1]);
        end
      end
    end
    every = {first_keys, second_keys, filled};
    foreach (every[index]) begin
      place_region(every[index]);
    end
    wait_updates();
    wait_cycles(40);
    fetch_keys(first_keys);
    fetch_keys(second_keys);

    bench.note("a fill meets lookups of the other way of its set on every bank");
    lookups = FILL_VISIBLE_CYCLES + 8;
    foreach (watched[index]) begin
      start = bench.align_plans() + 2;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        bench.pipes[pipe].cache.forget_outcomes();
        bench.plan_at(pipe, start, stimulus.probe_quad(filled[index]));
        for (int step = 1; step <= lookups; step++) begin
          bench.plan_at(pipe, start + step, stimulus.bank_quad(watched[index], index / 2));
        end
      end

      // wait for the new region's fill and the watched region's second fill
      wait_quads();
      wait_cycles(2 * FILL_VISIBLE_CYCLES);
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        hits = bench.pipes[pipe].cache.hits_of(watched[index]);
        if (hits != lookups - 1) begin
          bench.fail($sformatf("pipe %0d: region %h in way %0d on bank %0d hit %0d of %0d lookups around a fill",
                               pipe, watched[index], index % 2, index / 2, hits, lookups));
        end
      end
    end
    foreach (every[index]) begin
      remove_region(every[index]);
    end
    wait_updates();
    wait_cycles(40);
  endtask

  // Victims: way 0 while it is invalid, then way 1, then the way that the
  // new tag's low bit names. An update clears both ways.
  task automatic test_victims(int groups, bit [6:0] first_set);
    region_list_t first_keys;
    region_list_t second_keys;
    region_list_t third_keys;
    region_list_t kept;
    region_list_t evicted;
    region_list_t every;
    bit [6:0] set;
    for (int group = 0; group < groups; group++) begin
      set = first_set + 7'(group);
      first_keys.push_back(stimulus.set_key(fill_slots[group % 8], set, 1'(stimulus.range(0, 1))));
      second_keys.push_back(stimulus.set_key(fill_slots[(group + 3) % 8], set, 1'(stimulus.range(0, 1))));
      third_keys.push_back(stimulus.set_key(fill_slots[(group + 5) % 8], set, 1'(group % 2)));
    end
    every = {first_keys, second_keys, third_keys};
    foreach (every[index]) begin
      place_region(every[index]);
    end
    wait_updates();
    wait_cycles(40);

    bench.note($sformatf("%0d sets: a first region, then a second, each a hit within %0d cycles of its miss", groups,
                         FILL_VISIBLE_CYCLES));
    fetch_keys(first_keys);
    fetch_keys(second_keys);
    bench.expect_hits(first_keys);
    bench.expect_hits(second_keys);
    probe_keys(first_keys);
    probe_keys(second_keys);

    bench.note("a third region evicts the way that its tag's low bit names");
    fetch_keys(third_keys);
    for (int group = 0; group < groups; group++) begin
      if (third_keys[group][7]) begin
        kept.push_back(first_keys[group]);
        evicted.push_back(second_keys[group]);
      end else begin
        kept.push_back(second_keys[group]);
        evicted.push_back(first_keys[group]);
      end
    end
    bench.expect_hits(third_keys);
    bench.expect_hits(kept);
    expect_misses(evicted);
    probe_keys(third_keys);
    probe_keys(kept);
    probe_keys(evicted);
    drain_queues();

    bench.note("an update of one region clears its whole set in every pipe");
    foreach (first_keys[index]) begin
      rewrite_region(first_keys[index]);
    end
    wait_updates();
    wait_cycles(40);
    expect_misses(every);
    probe_keys(every);
    drain_queues();
  endtask

  // Queue: a new region every cycle on every pipe, with updates at full rate,
  // fills the queues. Each set holds two regions and the new region's tag
  // names the way that it replaces, so the other region must stay. Every new
  // region that was not dropped must hit once the queues have drained. A run
  // of no more new regions than the deepest queue holds is also made, because
  // where regions are dropped a fault that fetches the wrong key can fetch a
  // dropped one instead and leave the count as it should be.
  task automatic test_queue(int count, bit [6:0] first_set, bit key_low);
    region_list_t first_keys;
    region_list_t second_keys;
    region_list_t kept;
    region_list_t new_keys;
    bit [6:0] set;
    int drops[PIPES];
    int hits;
    for (int index = 0; index < count; index++) begin
      set = first_set + 7'(index);
      first_keys.push_back(stimulus.set_key(fill_slots[index % 8], set, 1'(stimulus.range(0, 1))));
      second_keys.push_back(stimulus.set_key(fill_slots[(index + 2) % 8], set, 1'(stimulus.range(0, 1))));
      new_keys.push_back(stimulus.set_key(fill_slots[(index + 4) % 8], set, set[0] ^ key_low));
      kept.push_back(new_keys[index][7] ? first_keys[index] : second_keys[index]);
      place_region(first_keys[index]);
      place_region(second_keys[index]);
      place_region(new_keys[index]);
    end
    wait_updates();
    wait_cycles(40);
    fetch_keys(first_keys);
    fetch_keys(second_keys);
    clear_counters();

    bench.note($sformatf("%0d new regions in a row on every pipe (key bit 0 = %0d), updates at full rate", count,
                         key_low));
    bench.filler_slot = 62;
    bench.filler_low_set = 7'h60;
    bench.filler_high_set = 7'h7f;
    bench.update_filler = 1'b1;
    wait_cycles(8);
    void'(bench.align_plans());
    probe_keys(new_keys);
    bench.update_filler = 1'b0;
    wait_updates();
    drain_queues();

    read_miss_drops(drops);
    bench.expect_hits(kept);
    probe_keys(kept);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      bench.pipes[pipe].cache.forget_outcomes();
    end
    probe_keys(new_keys);
    drain_queues();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      hits = 0;
      foreach (new_keys[index]) begin
        hits += bench.pipes[pipe].cache.hits_of(new_keys[index]);
      end
      bench.note($sformatf("pipe %0d: %0d of %0d new regions hit, %0d cycles with a dropped miss", pipe, hits, count,
                           drops[pipe]));
      if (hits != count - drops[pipe]) begin
        bench.fail($sformatf("pipe %0d: %0d of %0d new regions hit after the queue drained, but %0d were dropped",
                             pipe, hits, count, drops[pipe]));
      end
    end
  endtask

  // Fairness: three pipes miss a new region every cycle and updates run at
  // full rate, while the fourth pipe misses one region. Round robin must
  // still fill that region within the bound.
  task automatic test_fairness(bit [6:0] first_set);
    bit [17:0] key;
    longint start;
    for (int lone = 0; lone < PIPES; lone++) begin
      key = stimulus.set_key(fill_slots[lone], first_set + 7'(lone), 1'(stimulus.range(0, 1)));
      place_region(key);
      wait_updates();
      wait_cycles(40);
      bench.note($sformatf("pipe %0d misses once while the other pipes miss every cycle", lone));
      bench.filler_slot = 62;
      bench.filler_low_set = 7'h60;
      bench.filler_high_set = 7'h7f;
      bench.update_filler = 1'b1;
      wait_cycles(8);
      start = bench.align_plans();
      for (int index = 0; index < 48; index++) begin
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          if (pipe != lone) begin
            bench.plan_at(pipe, start + index,
                          stimulus.region_quad(region_key(fill_slots[(index + pipe) % 8], 0, stimulus.range(0, 15),
                                                          stimulus.range(0, 15)), 0, 15));
          end
        end
      end
      bench.plan_at(lone, start + 12, stimulus.probe_quad(key));
      bench.pipes[lone].cache.expect_hit_from(key, start + 12 + LOOKUP_CYCLES + FILL_VISIBLE_CYCLES);
      bench.plan_at(lone, start + 12 + FILL_VISIBLE_CYCLES, stimulus.probe_quad(key));
      wait_quads();
      bench.update_filler = 1'b0;
      wait_updates();
      drain_queues();
    end
  endtask

  // A region missed again while its entry waits is merged with it
  // (interface specification, section Miss queue). In each cycle of a burst
  // every pipe misses a new region and, on another bank, the region of the
  // cycle before, whose entry cannot have been freed yet because its fill
  // has to cross the registered miss and fill ports. Each cycle thus brings
  // one new key, and 24 of them cannot fill a queue of 32 entries, so no miss
  // may be dropped. The four bursts turn the banks round.
  localparam int BURST_REGIONS = 24;

  task automatic test_waiting_misses();
    region_list_t keys;
    longint start;
    int drops[PIPES];
    int bank;
    for (int burst = 0; burst < BANKS; burst++) begin
      bench.note($sformatf("burst %0d: %0d new regions, each missed again in the next cycle on another bank", burst,
                           BURST_REGIONS));
      keys.delete();
      for (int index = 0; index < BURST_REGIONS; index++) begin
        keys.push_back(stimulus.set_key(fill_slots[burst], 7'(index), 1'(stimulus.range(0, 1))));
      end
      clear_counters();
      start = bench.align_plans();
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        bench.plan_at(pipe, start, stimulus.bank_quad(keys[0], burst % BANKS));
        for (int index = 1; index < BURST_REGIONS; index++) begin
          bank = (index + burst) % BANKS;
          bench.plan_at(pipe, start + index,
                        stimulus.two_key_quad(keys[index - 1], (bank + 3) % BANKS, keys[index], bank));
        end
        bench.plan_at(pipe, start + BURST_REGIONS,
                      stimulus.bank_quad(keys[BURST_REGIONS - 1], (BURST_REGIONS - 1 + burst) % BANKS));
      end
      drain_queues();
      read_miss_drops(drops);
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (drops[pipe] != 0) begin
          bench.fail($sformatf("pipe %0d: MISS_DROPS reads %0d after regions missed again while their entries waited",
                               pipe, drops[pipe]));
        end
      end
    end
    clear_counters();
  endtask

  task automatic test_fill();
    bench.note("binding eight slots (16384 x 16384, tail 8)");
    bind_fill_slots();
    test_alone(13, 7'h00);
    test_merging(7'h58);
    test_collision(7'h00);
    test_victims(16, 7'h00);
    test_queue(36, 7'h10, 1'b0);
    test_queue(LARGEST_QUEUE, 7'h34, 1'b1);
    test_fairness(7'h5c);
    test_waiting_misses();
    check_counters();
    bench.report_lookups();
  endtask

  // APB map, errors and counters
  task automatic test_apb();
    bit [11:0] unmapped[$];
    bit [12:0] values[SLOTS];
    bit used[bit [12:0]];
    int slot_index;
    bench.note("ID and STATUS");
    check_read(12'h000);
    check_read(12'h004);
    bench.note("writes to read-only registers are refused");
    check_write(12'h000, stimulus.word());
    check_write(12'h004, stimulus.word());
    check_read(12'h000);
    check_read(12'h004);

    bench.note("every slot register, written and read back");
    for (int slot = 0; slot < SLOTS; slot++) begin
      check_write(12'h100 + 12'(4 * slot), {19'd0, stimulus.random_slot()});
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      check_read(12'h100 + 12'(4 * slot));
    end

    bench.note("refused slot writes leave the register as it was");
    check_write(12'h100 + 12'(4 * 7), {19'd0, make_slot(15, 3, 0, 1'b0)});
    check_write(12'h100 + 12'(4 * 8), {19'd0, make_slot(3, 15, 0, 1'b1)});
    check_write(12'h100 + 12'(4 * 9), {19'd0, make_slot(5, 6, 7, 1'b0)});
    check_write(12'h100 + 12'(4 * 10), {19'd0, make_slot(14, 14, 9, 1'b0)});
    check_write(12'h100 + 12'(4 * 11), {19'd0, make_slot(12, 2, 13, 1'b1)});
    check_write(12'h100 + 12'(4 * 12), {19'd0, make_slot(0, 0, 1, 1'b0)});
    for (int slot = 7; slot < 13; slot++) begin
      check_read(12'h100 + 12'(4 * slot));
    end
    bench.note("edge values are taken");
    check_write(12'h100 + 12'(4 * 13), {19'd0, make_slot(14, 14, 8, 1'b1)});
    check_write(12'h100 + 12'(4 * 14), {19'd0, make_slot(0, 3, 3, 1'b0)});
    check_write(12'h100 + 12'(4 * 15), {19'd0, make_slot(0, 0, 0, 1'b1)});
    check_write(12'h100 + 12'(4 * 16), {19'd0, make_slot(14, 0, 8, 1'b0)});
    for (int slot = 13; slot < 17; slot++) begin
      check_read(12'h100 + 12'(4 * slot));
    end

    bench.note("unmapped and misaligned addresses");
    unmapped = '{12'h008, 12'h00c, 12'h030, 12'h034, 12'h0fc, 12'h200, 12'h204, 12'h400, 12'hffc, 12'h001, 12'h002,
                 12'h003, 12'h011, 12'h101, 12'h102, 12'h1ff, 12'h206};
    for (int index = 0; index < 8; index++) begin
      unmapped.push_back(12'h200 + 12'(stimulus.range(0, 895) * 4));
    end
    foreach (unmapped[index]) begin
      check_read(unmapped[index]);
      check_write(unmapped[index], {19'd0, stimulus.random_slot()});
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      check_read(12'h100 + 12'(4 * slot));
    end
    check_read(12'h010);

    bench.note("counters: quad drops and miss drops per pipe, cleared by any write");
    program_slot(20, make_slot(14, 14, 8, 1'b1));
    program_slot(21, make_slot(14, 14, 8, 1'b0));
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int index = 0; index <= pipe; index++) begin
        bench.plan_quad(pipe, stimulus.corner_quad(20, 0, stimulus.range(1, 100), stimulus.range(1, 100), 128, 200));
        bench.plan_quad(pipe, stimulus.random_quad(21, 0));
        bench.plan_gap(pipe, 2);
      end
      for (int index = 0; index < 2 * pipe + 1; index++) begin
        bench.plan_quad(pipe, stimulus.two_region_quad(21, 0, 16 * index + 8, 8 * pipe + 2));
        bench.plan_gap(pipe, 3);
      end
    end
    check_counters();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (bench.pipes[pipe].quad_drops != pipe + 1 || bench.pipes[pipe].cache.drop_low != 2 * pipe + 1) begin
        bench.fail($sformatf("bench: pipe %0d planned %0d quad drops and %0d miss drops", pipe,
                             bench.pipes[pipe].quad_drops, bench.pipes[pipe].cache.drop_low));
      end
    end
    clear_counters();
    check_counters();

    // A pipe that kept another slot's value would resolve these quads with
    // the wrong size, tail or filter, so both write orders are used.
    for (int order = 0; order < 2; order++) begin
      bench.note($sformatf("every slot bound to its own texture, written %s, then used",
                           order == 0 ? "upwards" : "downwards"));
      used.delete();
      for (int slot = 0; slot < SLOTS; slot++) begin
        do begin
          values[slot] = stimulus.random_slot();
        end while (used.exists(values[slot]));
        used[values[slot]] = 1'b1;
      end
      wait_quads();
      for (int step = 0; step < SLOTS; step++) begin
        slot_index = order == 0 ? step : SLOTS - 1 - step;
        check_write(12'h100 + 12'(4 * slot_index), {19'd0, values[slot_index]});
      end
      wait_cycles(40);
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int style = 0; style < 3; style++) begin
          for (int pipe = 0; pipe < PIPES; pipe++) begin
            bench.plan_quad(pipe, stimulus.random_quad(slot, style));
            bench.plan_gap(pipe, 1);
          end
        end
      end
      wait_quads();
    end
    check_counters();
  endtask

  // Drive every counter past its limit. Every three cycles a quad reads two
  // regions that the pipe has not seen for a long time (one miss is dropped),
  // then a trilinear quad in its tail, then a quad that is dropped.
  task automatic test_saturate();
    apb_response_t response;
    longint start;
    quad_t pairs[$];
    int rounds;
    for (int slot = 0; slot < 63; slot++) begin
      check_write(12'h100 + 12'(4 * slot), {19'd0, make_slot(14, 14, 8, 1'b0)});
    end
    check_write(12'h100 + 12'(4 * 63), {19'd0, make_slot(14, 14, 8, 1'b1)});
    wait_cycles(40);
    for (int mip = 0; mip < 4; mip++) begin
      for (int slot = 0; slot < 63; slot++) begin
        for (int row = 0; row < (16 >> mip); row++) begin
          for (int pair = 0; pair < (8 >> mip); pair++) begin
            pairs.push_back(stimulus.two_region_quad(slot, mip, 16 * pair + 8, 8 * row + 2));
          end
        end
      end
    end
    clear_counters();
    rounds = 66000;
    bench.note($sformatf("%0d rounds over %0d region pairs", rounds, pairs.size()));
    start = bench.align_plans();
    for (int index = 0; index < rounds; index++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        bench.plan_at(pipe, start + 3 * index, pairs[(index + 997 * pipe) % pairs.size()]);
        bench.plan_at(pipe, start + 3 * index + 1, stimulus.corner_quad(63, 9, 4, 4, 144, 150));
        bench.plan_at(pipe, start + 3 * index + 2, stimulus.random_quad(0, 2));
      end
      if (index % 2048 == 0) begin
        while (cycle + 10000 < start + 3 * index) begin
          @(negedge tclk);
        end
      end
    end
    check_counters();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      apb_do(1'b0, 12'h020 + 12'(4 * pipe), '0, response);
      bench.note($sformatf("pipe %0d: MISS_DROPS reads %0d after %0d to %0d dropping cycles", pipe, response.data,
                           bench.pipes[pipe].cache.drop_low, bench.pipes[pipe].cache.drop_high));
      if (bench.pipes[pipe].quad_drops != COUNTER_LIMIT) begin
        bench.fail($sformatf("bench: pipe %0d planned only %0d quad drops", pipe, bench.pipes[pipe].quad_drops));
      end
    end
    clear_counters();
    check_counters();
  endtask

  // The store engine spends a cycle on each of the ten March C- operations
  // on each of its 256 words.
  localparam int BIST_LEAST_CYCLES = 2560;
  localparam int BIST_MOST_CYCLES = 2700;

  // Both counts include the two edges of the tclk reset synchronizer, which
  // test mode bypasses.
  localparam int READY_EDGES = 260;
  localparam int TEST_READY_EDGES = 258;

  // count tclk edges from the release of trst_n until upd_ready is high
  task automatic check_ready_edges(input int expected, input string mode_name);
    int edges;
    edges = 0;
    while (upd_ready !== 1'b1 && edges <= expected + 20) begin
      @(posedge tclk);
      edges++;
      #(tclk_period * 0.25);
    end
    if (edges != expected) begin
      bench.fail($sformatf("%s: upd_ready rose %0d tclk edges after trst_n was released, expected %0d", mode_name,
                           edges, expected));
    end else begin
      bench.note($sformatf("%s: upd_ready rose %0d tclk edges after trst_n was released", mode_name, edges));
    end
  endtask

  // run the memory BIST from reset
  task automatic test_bist();
    longint start;
    longint bist_cycles;
    apb_response_t response;
    bench.note("running the memory BIST engines after reset");
    bench.forbid_beats = 1'b1;
    start = cycle;
    for (int index = 0; index < 50; index++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        bench.plan_quad(pipe, stimulus.random_quad(0, 2));
      end
    end
    bench.plan_update(stimulus.update_beat(1'b1, 0, 18'h1, 0, '1), 0);
    while (mbist_done !== 1'b1 && cycle < start + 200000) begin
      @(negedge tclk);
      if (mbist_fail !== 1'b0) begin
        bench.fail($sformatf("mbist_fail is %b", mbist_fail));
        break;
      end
    end
    if (mbist_done !== 1'b1) begin
      bench.fail("mbist_done did not rise");
    end
    bench.note($sformatf("BIST done after %0d cycles", cycle - start));
    $display("FIGURE bist_cycles %0d", cycle - start);
    bist_cycles = cycle - bench.tclk_released_at;
    if (bist_cycles < BIST_LEAST_CYCLES || bist_cycles > BIST_MOST_CYCLES) begin
      bench.fail($sformatf("mbist_done rose %0d cycles after trst_n was released, expected %0d to %0d", bist_cycles,
                           BIST_LEAST_CYCLES, BIST_MOST_CYCLES));
    end
    wait_cycles(100);
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b0) begin
      bench.fail($sformatf("after BIST: mbist_done %b, mbist_fail %b", mbist_done, mbist_fail));
    end
    apb_do(1'b0, 12'h004, '0, response);
    if (response.outcome != APB_DONE) begin
      bench.fail("STATUS read in BIST mode did not complete");
    end else if (response.error) begin
      bench.note("STATUS answers pslverr in BIST mode");
    end else if (response.data[7:1] !== 7'b0000001) begin
      bench.fail($sformatf("STATUS reads %h after a passing BIST", response.data));
    end
    test_bist_faults();

    bench.note("back to functional mode through a reset of both clocks");
    bench.forbid_beats = 1'b0;
    bench.update_queue.delete();
    align_to_tclk();
    trst_n = 1'b0;
    prst_n = 1'b0;
    bench.tclk_reset_started();
    #10;
    mbist_mode = 1'b0;
    #20;
    trst_n = 1'b1;
    prst_n = 1'b1;
    bench.tclk_released_at = cycle;
    check_ready_edges(READY_EDGES, "functional mode");
    wait_ready();
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      bench.fail($sformatf("after reset to functional mode: mbist_done %b, mbist_fail %b", mbist_done, mbist_fail));
    end
    check_read(12'h004);
    program_slot(1, make_slot(12, 12, 4, 1'b0));
    for (int index = 0; index < 40; index++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        bench.plan_quad(pipe, stimulus.random_quad(1, index % 3));
      end
    end
    check_counters();

    // Stop pclk high, so that a mux passing pclk as well would hold the bridge clock high.
    bench.note("test mode with pclk stopped high: the bridge runs on tclk through the test clock mux");
    wait_quads();
    align_to_tclk();
    trst_n = 1'b0;
    prst_n = 1'b0;
    bench.tclk_reset_started();
    #10;
    test_mode = 1'b1;
    pclk_stopped = 1'b1;
    #20;
    trst_n = 1'b1;
    prst_n = 1'b1;
    bench.tclk_released_at = cycle;

    // Read in the first cycle after the release. The bridge leaves reset with
    // the raw resets, so it refuses the read with no wait state.
    fork
      check_ready_edges(TEST_READY_EDGES, "test mode");
      begin
        tclk_apb(1'b0, 12'h004, '0, response);
        if (response.outcome != APB_DONE || !response.error || response.waits != 0) begin
          bench.fail($sformatf("test mode: read in the first cycle after the resets: %s, pslverr %0d, %0d waits",
                               response.outcome.name(), response.error, response.waits));
        end
      end
    join
    while (!bench.tclk_ready_seen) begin
      @(negedge tclk);
    end
    wait_cycles(4);
    tclk_check_read(12'h000);
    tclk_check_read(12'h004);
    tclk_check_write(12'h000, stimulus.word());
    tclk_check_write(12'h100 + 12'(4 * 9), {19'd0, make_slot(10, 11, 3, 1'b1)});
    tclk_check_read(12'h100 + 12'(4 * 9));
    tclk_check_write(12'h100 + 12'(4 * 9), {19'd0, make_slot(10, 2, 11, 1'b0)});
    tclk_check_read(12'h100 + 12'(4 * 9));
    wait_cycles(40);
    for (int index = 0; index < 20; index++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        bench.plan_quad(pipe, stimulus.random_quad(9, index % 3));
        bench.plan_gap(pipe, 1);
      end
    end
    wait_quads();
  endtask

  // Faults that March C- finds, each in one memory: stuck cells, coupling
  // faults between words and decoder inputs held at one value. The pipe
  // engines read each word in the cycle in which they write the word before,
  // so they miss a coupling fault between neighbouring words and a decoder
  // fault that joins them. Those faults are a known miss of the design and
  // run only with +neighbour_faults, where the run fails.
  function automatic void list_memory_faults(ref memory_fault_t faults[$]);
    if ($test$plusargs("neighbour_faults")) begin
      faults.push_back('{"a coupling fault in pipe 1, bank 2 (word 20 bit 7 rising sets word 21 bit 7)", 1, 2,
                         regfile_fault_pkg::COUPLING, 21, 7, 1'b1, 20, 7, 1'b1, 0});
      faults.push_back('{"a coupling fault in pipe 3, bank 1 (word 21 bit 9 falling clears word 20 bit 9)", 3, 1,
                         regfile_fault_pkg::COUPLING, 20, 9, 1'b0, 21, 9, 1'b0, 0});
      faults.push_back('{"a decoder fault in pipe 2, bank 0 (address bit 0 held at 1)", 2, 0, regfile_fault_pkg::DECODER,
                         0, 0, 1'b1, 0, 0, 1'b0, 0});
    end
    faults.push_back('{"a cell stuck at 1 in pipe 0, bank 1 (word 77, bit 45)", 0, 1, regfile_fault_pkg::STUCK,
                       77, 45, 1'b1, 0, 0, 1'b0, 0});
    faults.push_back('{"a cell stuck at 0 in pipe 3, bank 0 (word 5, bit 63)", 3, 0, regfile_fault_pkg::STUCK,
                       5, 63, 1'b0, 0, 0, 1'b0, 0});
    faults.push_back('{"a coupling fault in pipe 1, bank 2 (word 20 bit 7 rising sets word 90 bit 7)", 1, 2,
                       regfile_fault_pkg::COUPLING, 90, 7, 1'b1, 20, 7, 1'b1, 0});
    faults.push_back('{"a coupling fault in pipe 0, bank 3 (word 100 bit 0 falling clears word 10 bit 32)", 0, 3,
                       regfile_fault_pkg::COUPLING, 10, 32, 1'b0, 100, 0, 1'b0, 0});
    faults.push_back('{"a decoder fault in pipe 2, bank 3 (address bit 3 held at 0)", 2, 3, regfile_fault_pkg::DECODER,
                       0, 0, 1'b0, 0, 0, 1'b0, 3});
    faults.push_back('{"a decoder fault in pipe 0, bank 0 (address bit 6 held at 1)", 0, 0, regfile_fault_pkg::DECODER,
                       0, 0, 1'b1, 0, 0, 1'b0, 6});
    faults.push_back('{"a cell stuck at 0 in store way 0 (word 200, bit 100)", 4, 0, ram_fault_pkg::STUCK,
                       200, 100, 1'b0, 0, 0, 1'b0, 0});
    faults.push_back('{"a coupling fault in store way 2 (word 7 bit 0 falling sets word 150 bit 0)", 4, 2,
                       ram_fault_pkg::COUPLING, 150, 0, 1'b1, 7, 0, 1'b0, 0});
    faults.push_back('{"a decoder fault in store way 3 (address bit 5 held at 1)", 4, 3, ram_fault_pkg::DECODER,
                       0, 0, 1'b1, 0, 0, 1'b0, 5});
  endfunction

  function automatic void clear_faults();
    regfile_fault_pkg::kind = regfile_fault_pkg::NONE;
    ram_fault_pkg::kind = ram_fault_pkg::NONE;
  endfunction

  // place a fault in its memory model
  function automatic void arm_fault(memory_fault_t fault);
    clear_faults();
    if (fault.engine < PIPES) begin
      regfile_fault_pkg::pipe = fault.engine;
      regfile_fault_pkg::bank = fault.memory;
      regfile_fault_pkg::word = fault.word;
      regfile_fault_pkg::cell_bit = fault.cell_bit;
      regfile_fault_pkg::value = fault.value;
      regfile_fault_pkg::aggressor_word = fault.aggressor_word;
      regfile_fault_pkg::aggressor_bit = fault.aggressor_bit;
      regfile_fault_pkg::trigger = fault.trigger;
      regfile_fault_pkg::address_bit = fault.address_bit;
      regfile_fault_pkg::kind = fault.kind;
    end else begin
      ram_fault_pkg::way = fault.memory;
      ram_fault_pkg::word = fault.word;
      ram_fault_pkg::cell_bit = fault.cell_bit;
      ram_fault_pkg::value = fault.value;
      ram_fault_pkg::aggressor_word = fault.aggressor_word;
      ram_fault_pkg::aggressor_bit = fault.aggressor_bit;
      ram_fault_pkg::trigger = fault.trigger;
      ram_fault_pkg::address_bit = fault.address_bit;
      ram_fault_pkg::kind = fault.kind;
    end
  endfunction

  // Run the BIST from a reset of both clocks once for each fault, which must
  // raise mbist_fail with mbist_done and set exactly its engine's bit in
  // STATUS. +no_faults leaves the memories clean, so that every pass fails.
  task automatic test_bist_faults();
    memory_fault_t faults[$];
    apb_response_t response;
    longint start;
    bit [4:0] engines;
    list_memory_faults(faults);
    foreach (faults[index]) begin
      bench.note($sformatf("BIST with %s", faults[index].name));
      align_to_tclk();
      trst_n = 1'b0;
      prst_n = 1'b0;
      bench.tclk_reset_started();
      if (!$test$plusargs("no_faults")) begin
        arm_fault(faults[index]);
      end
      #30;
      trst_n = 1'b1;
      prst_n = 1'b1;
      bench.tclk_released_at = cycle;

      // wait for the engines, then for the result to hold
      start = cycle;
      while (mbist_done !== 1'b1 && cycle < start + BIST_MOST_CYCLES + 100) begin
        @(negedge tclk);
      end
      wait_cycles(20);
      if (mbist_done !== 1'b1 || mbist_fail !== 1'b1) begin
        bench.fail($sformatf("BIST with %s: mbist_done %b, mbist_fail %b, expected both high", faults[index].name,
                             mbist_done, mbist_fail));
      end

      // name the failing engine
      engines = 5'd1 << faults[index].engine;
      apb_do(1'b0, 12'h004, '0, response);
      if (response.outcome != APB_DONE || response.error) begin
        bench.fail($sformatf("BIST with %s: STATUS read failed", faults[index].name));
      end else if (response.data[7:1] !== {engines, 2'b11}) begin
        bench.fail($sformatf("BIST with %s: STATUS reads %h, expected %h", faults[index].name, response.data[7:0],
                             {engines, 2'b11, response.data[0]}));
      end
      clear_faults();
    end
  endtask

  // Run one APB transfer with tclk as the bus clock, as in test mode, where
  // the bridge takes tclk through the test clock mux.
  task automatic tclk_apb(input bit write, input bit [11:0] address, input bit [31:0] data,
                          output apb_response_t response);
    response.outcome = APB_TIMEOUT;
    response.data = '0;
    response.error = 1'b0;
    response.waits = 0;
    @(negedge tclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge tclk);
    apb_penable = 1'b1;
    forever begin
      #(tclk_period / 2.0 - 0.05);
      if (apb_pready === 1'b1) begin
        response.outcome = APB_DONE;
        response.data = apb_prdata;
        response.error = apb_pslverr;
        break;
      end
      @(negedge tclk);
      response.waits++;
      if (response.waits > APB_WAIT_LIMIT) begin
        break;
      end
    end
    response.finished = $realtime;
    @(negedge tclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic tclk_check_read(input bit [11:0] address);
    apb_response_t response;
    tclk_apb(1'b0, address, '0, response);
    bench.judge_read(address, response);
  endtask

  task automatic tclk_check_write(input bit [11:0] address, input bit [31:0] value);
    apb_response_t response;
    tclk_apb(1'b1, address, value, response);
    bench.judge_write(address, value, response);
  endtask

  // keep traffic going for the reset runs
  task automatic traffic(int slot_index, int trilinear_slot);
    while (traffic_on) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (bench.quad_plan[pipe].size() < 4) begin
          if (stimulus.range(0, 3) != 0) begin
            bench.plan_quad(pipe, stimulus.near_key_quad(region_key(stimulus.range(0, 4) == 0 ? trilinear_slot : slot_index,
                                                                    stimulus.range(0, 2), stimulus.range(0, 1),
                                                                    stimulus.range(0, 1))));
          end else begin
            bench.plan_gap(pipe, 1);
          end
        end
      end
      if (bench.update_queue.size() < 2 && stimulus.range(0, 2) == 0) begin
        bench.plan_update(stimulus.update_beat(1'b1, stimulus.range(0, 3),
                                               region_key(slot_index, stimulus.range(0, 2), stimulus.range(0, 1),
                                                          stimulus.range(0, 1)), stimulus.range(0, 5), stimulus.wide()), 0);
      end
      @(negedge tclk);
    end
  endtask

  task automatic setup_traffic_slots();
    program_slot(20, make_slot(12, 12, 5, 1'b0));
    program_slot(21, make_slot(12, 12, 5, 1'b1));
    for (int mip = 0; mip < 3; mip++) begin
      for (int region = 0; region < 4; region++) begin
        bench.preload(region_key(20, mip, region / 2, region % 2), stimulus.range(0, 5), stimulus.wide());
        bench.preload(region_key(21, mip, region / 2, region % 2), stimulus.range(0, 5), stimulus.wide());
      end
    end
    wait_updates();
  endtask

  // reset each clock alone and both, in mid-traffic, at the minimum length
  task automatic test_reset();
    int kind;
    bit tclk_side;
    bit pclk_side;
    bit [31:0] kept;
    bit write_known;
    apb_response_t written;
    apb_response_t response;
    string names[3];
    names = '{"trst_n", "prst_n", "trst_n and prst_n"};

    bench.note("reset of trst_n while every pipe takes a quad each cycle");
    for (int index = 0; index < 40; index++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        bench.plan_quad(pipe, stimulus.random_quad(0, 2));
      end
    end
    wait_cycles(25);
    align_to_tclk();
    pulse_reset(1'b1, 1'b0, 30.0);
    wait_ready();
    wait_quads();
    check_read(12'h004);

    setup_traffic_slots();
    check_write(12'h100 + 12'(4 * 40), {19'd0, make_slot(9, 9, 4, 1'b0)});
    for (int round = 0; round < 6; round++) begin
      kind = round % 3;
      tclk_side = kind != 1;
      pclk_side = kind != 0;
      bench.note($sformatf("reset of %s for 30 ns in mid-traffic", names[kind]));
      traffic_on = 1'b1;
      fork
        traffic(20, 21);
      join_none
      wait_cycles(stimulus.range(150, 400));

      // start an APB write of slot 40 that the reset may meet
      kept = {19'd0, stimulus.random_slot()};
      fork
        apb_do(1'b1, 12'h100 + 12'(4 * 40), kept, written);
        begin
          #(stimulus.range(0, 40));
          align_to_tclk();
          pulse_reset(tclk_side, pclk_side, 30.0);
        end
      join
      write_known = written.outcome == APB_DONE || tclk_side;
      if (written.outcome == APB_DONE && !written.error && (!tclk_side || written.finished > reset_fell_at)) begin
        bench.slot_registers[40] = kept[12:0];
      end

      // access APB in the first cycle after the reset ends
      apb_do(1'b0, 12'h100 + 12'(4 * 20), '0, response);
      if (response.outcome != APB_DONE) begin
        bench.fail($sformatf("APB read in the first cycle after the reset: %s", response.outcome.name()));
      end else if (tclk_side) begin
        if (!response.error) begin
          bench.fail("APB read during the sweep gave no pslverr");
        end
        if (response.waits > SWEEP_ANSWER_WAITS) begin
          bench.fail($sformatf("APB read during the sweep took %0d wait states", response.waits));
        end
      end else if (response.error || response.data !== {19'd0, bench.slot_registers[20]}) begin
        bench.fail($sformatf("APB read after prst_n: pslverr %0d, SLOT 20 %h, expected %h", response.error,
                             response.data, bench.slot_registers[20]));
      end

      if (tclk_side) begin
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          bench.ready_quad[pipe] = stimulus.random_quad(0, 0);
          bench.ready_quad_set[pipe] = 1'b1;
        end
        wait_ready();
        traffic_on = 1'b0;
        wait_quads();
        wait_updates();
        bench.note("after the sweep: registers at reset values");
        check_read(12'h004);
        check_read(12'h100 + 12'(4 * 20));
        check_read(12'h100 + 12'(4 * 40));
        check_counters();
        check_write(12'h100 + 12'(4 * 40), {19'd0, make_slot(9, 9, 4, 1'b0)});
        setup_traffic_slots();
      end else begin
        traffic_on = 1'b0;
        wait_quads();
        apb_do(1'b0, 12'h100 + 12'(4 * 40), '0, response);
        if (response.error || (response.data !== {19'd0, bench.slot_registers[40]}
                               && (write_known || response.data !== kept))) begin
          bench.fail($sformatf("SLOT 40 after prst_n reads %h, expected %h%s", response.data, bench.slot_registers[40],
                               write_known ? "" : $sformatf(" or %h", kept)));
        end
        bench.slot_registers[40] = response.data[12:0];
        check_counters();
        check_read(12'h004);
      end
    end
  endtask

  // reset in every cycle of an APB write between the clocks
  task automatic test_reset_apb();
    bit tclk_side;
    bit pclk_side;
    bit [31:0] value;
    bit write_known;
    apb_response_t written;
    apb_response_t response;
    longint apb_start;
    int span;
    program_slot(30, make_slot(10, 10, 3, 1'b0));

    // measure one transfer in tclk cycles
    apb_start = cycle;
    check_write(12'h100 + 12'(4 * 31), {19'd0, make_slot(11, 11, 4, 1'b0)});
    span = int'(cycle - apb_start) + 2;
    bench.note($sformatf("an APB write takes %0d tclk cycles; resetting at each of %0d offsets", cycle - apb_start,
                         span));
    for (int kind = 0; kind < 3; kind++) begin
      tclk_side = kind != 1;
      pclk_side = kind != 0;
      for (int offset = 0; offset < span; offset++) begin
        value = {19'd0, stimulus.random_slot()};
        fork
          apb_do(1'b1, 12'h100 + 12'(4 * 31), value, written);
          begin
            @(negedge pclk);
            #(0.45 + real'(offset));
            pulse_reset(tclk_side, pclk_side, 30.0);
          end
        join

        // settle the held or aborted write
        if (tclk_side && !pclk_side && written.outcome != APB_DONE) begin
          bench.fail($sformatf("offset %0d: the write held through trst_n did not complete (%s)", offset,
                               written.outcome.name()));
        end
        write_known = written.outcome == APB_DONE || tclk_side;
        if (written.outcome == APB_DONE && !written.error && (!tclk_side || written.finished > reset_fell_at)) begin
          bench.slot_registers[31] = value[12:0];
        end

        // access APB in the first cycle after the reset ends
        apb_do(1'b0, 12'h100 + 12'(4 * 30), '0, response);
        if (response.outcome != APB_DONE) begin
          bench.fail($sformatf("offset %0d: read after the reset did not complete (%s)", offset,
                               response.outcome.name()));
        end else if (tclk_side && (!response.error || response.waits > SWEEP_ANSWER_WAITS)) begin
          bench.fail($sformatf("offset %0d: read during the sweep gave pslverr %0d after %0d waits", offset,
                               response.error, response.waits));
        end else if (!tclk_side && (response.error || response.data !== {19'd0, bench.slot_registers[30]})) begin
          bench.fail($sformatf("offset %0d: read after prst_n gave pslverr %0d, %h", offset, response.error,
                               response.data));
        end

        // check that no write was repeated or lost across the reset
        if (tclk_side) begin
          wait_ready();
          check_read(12'h100 + 12'(4 * 31));
        end else begin
          apb_do(1'b0, 12'h100 + 12'(4 * 31), '0, response);
          if (response.error || (response.data !== {19'd0, bench.slot_registers[31]}
                                 && (write_known || response.data !== value))) begin
            bench.fail($sformatf("offset %0d: SLOT 31 after prst_n reads %h, expected %h%s", offset, response.data,
                                 bench.slot_registers[31], write_known ? "" : $sformatf(" or %h", value)));
          end
          bench.slot_registers[31] = response.data[12:0];
        end

        // check that the handshake still works
        check_write(12'h100 + 12'(4 * 31), {19'd0, stimulus.random_slot()});
        check_read(12'h100 + 12'(4 * 31));
      end
      bench.note($sformatf("reset of %s at %0d offsets done", kind == 0 ? "trst_n" : kind == 1 ? "prst_n" : "both",
                           span));
    end
    check_counters();
  endtask

  // report the verdict
  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    bench.note($sformatf("%0d beats checked, %0d updates accepted, %0d cycles", bench.beats_checked,
                         bench.updates_accepted, cycle));
    if (bench.errors > 0) begin
      $display("BENCH FAIL: %0d errors", bench.errors);
      $error("%0d errors", bench.errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // run the selected test
  initial begin
    string test_name;
    longint seed;
    real watchdog_ns;
    test_name = "virus";
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = longint'($urandom());
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      qin_valid[pipe] = 1'b0;
      qin_data[pipe] = '0;
    end
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    upd_valid = 1'b0;
    upd_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    mbist_mode = test_name == "bist";
    trst_n = 1'b0;
    prst_n = 1'b0;
    bench = new(test_name, seed);
    stimulus = bench.stimulus;
    bench.tclk_reset_started();

    watchdog_ns = test_name == "saturate" ? 2000000.0 : 400000.0;
    fork
      begin
        #(watchdog_ns);
        bench.fail($sformatf("watchdog: the run passed %0.0f ns", watchdog_ns));
        finish_run();
      end
    join_none

    // reset both clocks from power-up
    bench.note($sformatf("seed %0d, tclk period %0.3f ns", seed, tclk_period));
    #30.25;
    trst_n = 1'b1;
    prst_n = 1'b1;
    bench.tclk_released_at = cycle;
    reset_watch = 1'b1;
    if (test_name != "bist") begin
      wait_ready();
      bench.note($sformatf("tclk ready %0d cycles after reset", cycle - bench.tclk_released_at));
    end
    case (test_name)
      "virus": test_virus();
      "trilinear": test_trilinear();
      "coherence": test_coherence();
      "reset": test_reset();
      "reset_apb": test_reset_apb();
      "apb": test_apb();
      "bist": test_bist();
      "rebind": test_rebind();
      "edge": test_edge();
      "random": test_random();
      "fill": test_fill();
      "saturate": test_saturate();
      default: bench.fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quads();
    if (test_name != "bist" && (mbist_done !== 1'b0 || mbist_fail !== 1'b0)) begin
      bench.fail($sformatf("mbist_done %b and mbist_fail %b in functional mode", mbist_done, mbist_fail));
    end
    finish_run();
  end

endmodule
