// Umber-SRR reference model

package srr_ref_pkg;

  // sizes of the block
  localparam int PIPES = 4;
  localparam int PIXELS = 4;
  localparam int TAPS = 16;
  localparam int BANKS = 4;
  localparam int SLOTS = 64;
  localparam int STORE_SETS = 256;
  localparam int STORE_WAYS = 4;
  localparam int FIRST_BEAT_CYCLES = 12;
  localparam int COUNTER_LIMIT = 65535;
  localparam bit [31:0] ID_VALUE = 32'h5352_0001;

  // A lookup made this many cycles after an update's acceptance must see the
  // update. The MMU may reuse a removed tile 32 cycles after the beat, and a
  // bank read leaves the pipe 8 cycles later.
  localparam int UPDATE_VISIBLE_CYCLES = 24;

  // Assumed bound on the wait for a fill. It only ages the drop bounds, and
  // tests that expect a hit wait at least this long.
  localparam int FILL_BOUND_CYCLES = 400;

  // least miss-queue depth allowed
  localparam int LEAST_QUEUE_DEPTH = 8;

  // slot register
  typedef struct packed {
    bit       trilinear;
    bit [3:0] tail;
    bit [3:0] log2_height;
    bit [3:0] log2_width;
  } slot_t;

  typedef bit [229:0] quad_t;
  typedef bit [639:0] beat_t;
  typedef bit [3:0][7:0] lods_t;

  // texel position and mip of one tap
  typedef struct packed {
    bit [3:0]  mip;
    bit [13:0] y;
    bit [13:0] x;
  } tap_t;

  typedef tap_t [15:0] taps_t;

  // bank reads of one pass
  typedef struct packed {
    bit [3:0]       valid;
    bit [3:0][17:0] key;
  } reads_t;

  // what a bank read gives its taps
  typedef struct packed {
    bit [3:0]  min_lod;
    bit [15:0] resident;
  } effect_t;

  typedef effect_t [3:0] effects_t;

  // tag compare results of one pass
  typedef struct packed {
    bit [15:0]      resident;
    bit [15:0][3:0] min_lod;
  } lookup_t;

  // clamp results of one quad
  typedef struct packed {
    lods_t    lods;
    bit [3:0] clamped;
  } clamp_t;

  // outcome kinds of a bank read
  localparam bit [1:0] KIND_MISS = 2'b01;
  localparam bit [1:0] KIND_HIT = 2'b10;

  // one content of a region in the store, current from an update on
  typedef struct {
    longint    since;
    bit        valid;
    bit [3:0]  min_lod;
    bit [63:0] resident;
  } version_t;

  // one allowed outcome of a region's read, as resolved min-LOD and residency
  typedef struct {
    bit [3:0]  min_lod;
    bit [63:0] resident;
    bit [1:0]  kinds;
  } outcome_t;

  typedef outcome_t outcomes_t[$];
  typedef version_t versions_t[$];
  typedef bit [17:0] keys_t[$];

  // APB register map
  typedef enum int {
    REGISTER_NONE,
    REGISTER_ID,
    REGISTER_STATUS,
    REGISTER_QUAD_DROPS,
    REGISTER_MISS_DROPS,
    REGISTER_SLOT
  } register_t;

  // slot fields
  function automatic int last_level(slot_t slot);
    if (slot.log2_width > slot.log2_height) begin
      return int'(slot.log2_width);
    end
    return int'(slot.log2_height);
  endfunction

  function automatic bit slot_write_allowed(bit [31:0] value);
    slot_t slot;
    slot = slot_t'(value[12:0]);
    if (slot.log2_width > 14) begin
      return 1'b0;
    end
    if (slot.log2_height > 14) begin
      return 1'b0;
    end
    if (int'(slot.tail) > last_level(slot)) begin
      return 1'b0;
    end
    if (slot.tail > 8) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic slot_t make_slot(int log2_width, int log2_height, int tail, bit trilinear);
    slot_t slot;
    slot.log2_width = 4'(log2_width);
    slot.log2_height = 4'(log2_height);
    slot.tail = 4'(tail);
    slot.trilinear = trilinear;
    return slot;
  endfunction

  // quad fields
  function automatic bit [23:0] pixel_u(quad_t quad, int pixel);
    return quad[56*pixel +: 24];
  endfunction

  function automatic bit [23:0] pixel_v(quad_t quad, int pixel);
    return quad[56*pixel+24 +: 24];
  endfunction

  function automatic bit [7:0] pixel_lod(quad_t quad, int pixel);
    return quad[56*pixel+48 +: 8];
  endfunction

  function automatic bit [5:0] quad_slot(quad_t quad);
    return quad[229:224];
  endfunction

  function automatic lods_t quad_lods(quad_t quad);
    lods_t lods;
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      lods[pixel] = pixel_lod(quad, pixel);
    end
    return lods;
  endfunction

  function automatic quad_t set_pixel(quad_t quad, int pixel, bit [23:0] u, bit [23:0] v, bit [7:0] lod);
    quad[56*pixel +: 24] = u;
    quad[56*pixel+24 +: 24] = v;
    quad[56*pixel+48 +: 8] = lod;
    return quad;
  endfunction

  // tap fields
  function automatic bit [1:0] tap_parity(tap_t tap);
    return {tap.y[7], tap.x[7]};
  endfunction

  function automatic bit [3:0] tap_bit(tap_t tap);
    return {tap.y[9:8], tap.x[9:8]};
  endfunction

  function automatic bit [17:0] tap_key(tap_t tap, bit [5:0] slot_index);
    return {slot_index, tap.mip, tap.y[13:10], tap.x[13:10]};
  endfunction

  function automatic bit [17:0] region_key(int slot_index, int mip, int region_y, int region_x);
    return {6'(slot_index), 4'(mip), 4'(region_y), 4'(region_x)};
  endfunction

  function automatic bit [6:0] cache_set(bit [17:0] key);
    return key[6:0] ^ key[13:7];
  endfunction

  function automatic bit [7:0] store_set(bit [17:0] key);
    return {key[17] ^ key[14], cache_set(key)};
  endfunction

  function automatic bit [15:0] parity_bits(bit [63:0] resident, int bank);
    bit [15:0] bits;
    bit [1:0] parity;
    parity = 2'(bank);
    for (int index = 0; index < 16; index++) begin
      bits[index] = resident[{index[3:2], parity[1], index[1:0], parity[0]}];
    end
    return bits;
  endfunction

  // footprint
  function automatic int size_mask(bit [3:0] log2_size, int mip);
    int width;
    width = int'(log2_size) - mip;
    if (width < 0) begin
      width = 0;
    end
    return (1 << width) - 1;
  endfunction

  function automatic int pass_mip(bit [7:0] lod, slot_t slot, bit second);
    int mip;
    mip = int'(lod[7:4]) + int'(second);
    if (mip > last_level(slot)) begin
      mip = last_level(slot);
    end
    return mip;
  endfunction

  function automatic int texel_below(bit [23:0] coordinate, int mip, int mask);
    int scaled;
    scaled = int'(coordinate >> mip);
    return ((scaled - 128) >>> 8) & mask;
  endfunction

  function automatic taps_t quad_footprint(quad_t quad, lods_t lods, slot_t slot, bit second);
    taps_t taps;
    int mip;
    int mask_x;
    int mask_y;
    int x0;
    int y0;
    int x1;
    int y1;
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      mip = pass_mip(lods[pixel], slot, second);
      mask_x = size_mask(slot.log2_width, mip);
      mask_y = size_mask(slot.log2_height, mip);
      x0 = texel_below(pixel_u(quad, pixel), mip, mask_x);
      y0 = texel_below(pixel_v(quad, pixel), mip, mask_y);
      x1 = (x0 + 1) & mask_x;
      y1 = (y0 + 1) & mask_y;
      for (int corner = 0; corner < 4; corner++) begin
        taps[4*pixel+corner].mip = 4'(mip);
        taps[4*pixel+corner].x = 14'(corner[0] ? x1 : x0);
        taps[4*pixel+corner].y = 14'(corner[1] ? y1 : y0);
      end
    end
    return taps;
  endfunction

  // bank select
  function automatic reads_t select_banks(taps_t taps, slot_t slot, bit [5:0] slot_index);
    reads_t reads;
    int bank;
    reads = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      bank = int'(tap_parity(taps[tap]));
      if (taps[tap].mip < slot.tail && !reads.valid[bank]) begin
        reads.valid[bank] = 1'b1;
        reads.key[bank] = tap_key(taps[tap], slot_index);
      end
    end
    return reads;
  endfunction

  function automatic bit near_region(bit [23:0] u, bit [23:0] v, bit [17:0] key, slot_t slot);
    int mip;
    int region_x;
    int region_y;
    int sample_x;
    int sample_y;
    mip = int'(key[11:8]);
    region_x = int'(key[3:0]);
    region_y = int'(key[7:4]);
    sample_x = ((int'(u[23:8]) >> mip) & size_mask(slot.log2_width, mip)) >> 7;
    sample_y = ((int'(v[23:8]) >> mip) & size_mask(slot.log2_height, mip)) >> 7;
    if (sample_x < 8*region_x - 4 || sample_x > 8*region_x + 11) begin
      return 1'b0;
    end
    if (sample_y < 8*region_y - 4 || sample_y > 8*region_y + 11) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // bank read outcomes
  function automatic effect_t miss_effect(slot_t slot);
    effect_t effect;
    effect.min_lod = slot.tail;
    effect.resident = '0;
    return effect;
  endfunction

  function automatic effect_t hit_effect(version_t version, int bank, slot_t slot);
    effect_t effect;
    effect.min_lod = version.min_lod;
    if (version.min_lod == 4'd15) begin
      effect.min_lod = slot.tail;
    end
    effect.resident = parity_bits(version.resident, bank);
    return effect;
  endfunction

  // tag compare
  function automatic lookup_t resolve_taps(quad_t quad, taps_t taps, reads_t reads, effects_t effects, slot_t slot);
    lookup_t lookup;
    int pixel;
    int bank;
    bit [5:0] slot_index;
    slot_index = quad_slot(quad);
    for (int tap = 0; tap < TAPS; tap++) begin
      pixel = tap / 4;
      bank = int'(tap_parity(taps[tap]));
      lookup.resident[tap] = 1'b1;
      lookup.min_lod[tap] = 4'd0;
      if (taps[tap].mip < slot.tail) begin
        lookup.resident[tap] = 1'b0;
        lookup.min_lod[tap] = slot.tail;
        if (tap_key(taps[tap], slot_index) == reads.key[bank]) begin
          lookup.resident[tap] = effects[bank].resident[tap_bit(taps[tap])];
          lookup.min_lod[tap] = effects[bank].min_lod;
        end else if (near_region(pixel_u(quad, pixel), pixel_v(quad, pixel), reads.key[bank], slot)) begin
          lookup.min_lod[tap] = effects[bank].min_lod;
        end
      end
    end
    return lookup;
  endfunction

  // clamp over one or both passes
  function automatic clamp_t clamp_quad(quad_t quad, lookup_t first, lookup_t second, bit trilinear);
    clamp_t clamp;
    bit [3:0] highest;
    bit [7:0] lod;
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      clamp.clamped[pixel] = 1'b0;
      highest = 4'd0;
      for (int corner = 0; corner < 4; corner++) begin
        if (!first.resident[4*pixel+corner]) begin
          clamp.clamped[pixel] = 1'b1;
        end
        if (first.min_lod[4*pixel+corner] > highest) begin
          highest = first.min_lod[4*pixel+corner];
        end
        if (trilinear) begin
          if (!second.resident[4*pixel+corner]) begin
            clamp.clamped[pixel] = 1'b1;
          end
          if (second.min_lod[4*pixel+corner] > highest) begin
            highest = second.min_lod[4*pixel+corner];
          end
        end
      end
      lod = pixel_lod(quad, pixel);
      clamp.lods[pixel] = lod;
      if (clamp.clamped[pixel] && {highest, 4'd0} > lod) begin
        clamp.lods[pixel] = {highest, 4'd0};
      end
    end
    return clamp;
  endfunction

  // output beat
  function automatic beat_t build_beat(quad_t quad, slot_t slot, clamp_t clamp, bit second, bit [15:0] resident);
    beat_t beat;
    taps_t taps;
    int first;
    beat = '0;
    taps = quad_footprint(quad, clamp.lods, slot, second);
    for (int tap = 0; tap < TAPS; tap++) begin
      first = tap;
      for (int earlier = 0; earlier < tap; earlier++) begin
        if (taps[earlier].mip == taps[tap].mip && taps[earlier].x[13:7] == taps[tap].x[13:7]
            && taps[earlier].y[13:7] == taps[tap].y[13:7]) begin
          first = earlier;
          break;
        end
      end
      beat[37*tap +: 7] = taps[tap].x[6:0];
      beat[37*tap+7 +: 7] = taps[tap].y[6:0];
      beat[37*tap+14 +: 7] = taps[tap].x[13:7];
      beat[37*tap+21 +: 7] = taps[tap].y[13:7];
      beat[37*tap+28 +: 4] = taps[tap].mip;
      beat[37*tap+32] = resident[tap];
      beat[37*tap+33 +: 4] = 4'(first);
    end
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      beat[592+8*pixel +: 8] = clamp.lods[pixel];
      beat[636+pixel] = taps[4*pixel].mip >= slot.tail;
    end
    beat[627:624] = clamp.clamped;
    beat[633:628] = quad_slot(quad);
    beat[634] = second;
    beat[635] = slot.trilinear;
    return beat;
  endfunction

  // describe how two beats differ
  function automatic string tap_text(bit [36:0] tap);
    return $sformatf("m%0d t(%0d,%0d) e(%0d,%0d) r%0d f%0d", tap[31:28], tap[20:14], tap[27:21],
                     tap[6:0], tap[13:7], tap[32], tap[36:33]);
  endfunction

  function automatic string beat_difference(beat_t expected, logic [639:0] observed);
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      if (expected[37*tap +: 37] !== observed[37*tap +: 37] && shown < 4) begin
        text = {text, $sformatf(" tap %0d expected [%s] got [%s];", tap, tap_text(expected[37*tap +: 37]),
                                tap_text(observed[37*tap +: 37]))};
        shown++;
      end
    end
    if (expected[623:592] !== observed[623:592]) begin
      text = {text, $sformatf(" lod expected %h got %h;", expected[623:592], observed[623:592])};
    end
    if (expected[627:624] !== observed[627:624]) begin
      text = {text, $sformatf(" clamped expected %b got %b;", expected[627:624], observed[627:624])};
    end
    if (expected[635:628] !== observed[635:628]) begin
      text = {text, $sformatf(" slot/beat/trilinear expected %h got %h;", expected[635:628], observed[635:628])};
    end
    if (expected[639:636] !== observed[639:636]) begin
      text = {text, $sformatf(" tail expected %b got %b;", expected[639:636], observed[639:636])};
    end
    return text;
  endfunction

  // APB map
  function automatic register_t decode_address(bit [11:0] address, output int index);
    index = 0;
    if (address[1:0] != 2'd0) begin
      return REGISTER_NONE;
    end
    if (address == 12'h000) begin
      return REGISTER_ID;
    end
    if (address == 12'h004) begin
      return REGISTER_STATUS;
    end
    if (address >= 12'h010 && address <= 12'h01c) begin
      index = int'(address[3:2]);
      return REGISTER_QUAD_DROPS;
    end
    if (address >= 12'h020 && address <= 12'h02c) begin
      index = int'(address[3:2]);
      return REGISTER_MISS_DROPS;
    end
    if (address >= 12'h100 && address <= 12'h1fc) begin
      index = int'(address[7:2]);
      return REGISTER_SLOT;
    end
    return REGISTER_NONE;
  endfunction

  function automatic bit holds(keys_t keys, bit [17:0] key);
    foreach (keys[index]) begin
      if (keys[index] == key) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Residency store: four ways of 256 sets, with every region's contents over time
  class srr_store_model;
    bit [127:0] words[STORE_SETS][STORE_WAYS];
    version_t history[bit [17:0]][$];
    longint cleared_at;
    int unsigned updates;

    function new();
      clear(0);
      updates = 0;
    endfunction

    function void clear(longint now);
      for (int set = 0; set < STORE_SETS; set++) begin
        for (int way = 0; way < STORE_WAYS; way++) begin
          words[set][way] = '0;
        end
      end
      history.delete();
      cleared_at = now;
    endfunction

    function version_t lookup(bit [17:0] key);
      version_t version;
      bit [127:0] word;
      bit [7:0] set;
      set = store_set(key);
      version.since = 0;
      version.valid = 1'b0;
      version.min_lod = 4'd15;
      version.resident = '0;
      for (int way = STORE_WAYS - 1; way >= 0; way--) begin
        word = words[set][way];
        if (word[0] && word[18:1] == key) begin
          version.valid = 1'b1;
          version.min_lod = word[22:19];
          version.resident = word[86:23];
        end
      end
      return version;
    endfunction

    function void note_version(bit [17:0] key, longint now);
      version_t version;
      version_t previous;
      version = lookup(key);
      version.since = now;
      if (!history.exists(key)) begin
        previous.since = cleared_at;
        previous.valid = 1'b0;
        previous.min_lod = 4'd15;
        previous.resident = '0;
        history[key].push_back(previous);
      end
      previous = history[key][history[key].size()-1];
      if (previous.valid != version.valid || previous.min_lod != version.min_lod
          || previous.resident != version.resident) begin
        history[key].push_back(version);
      end
    endfunction

    // apply an update beat accepted at edge now
    function void update(bit [127:0] beat, longint now);
      bit [1:0] way;
      bit [17:0] key;
      bit [17:0] old_key;
      bit old_valid;
      bit [7:0] set;
      way = beat[2:1];
      key = beat[20:3];
      set = store_set(key);
      old_valid = words[set][way][0];
      old_key = words[set][way][18:1];
      words[set][way] = {41'd0, beat[88:25], beat[24:21], key, beat[0]};
      note_version(key, now);
      if (old_valid && old_key != key) begin
        note_version(old_key, now);
      end
      updates++;
    endfunction

    // list the contents of a region current at some edge in (from, to]
    function versions_t versions_between(bit [17:0] key, longint from, longint to);
      versions_t found;
      version_t absent;
      longint stop;
      if (!history.exists(key)) begin
        absent.since = cleared_at;
        absent.valid = 1'b0;
        absent.min_lod = 4'd15;
        absent.resident = '0;
        found.push_back(absent);
        return found;
      end
      for (int index = 0; index < history[key].size(); index++) begin
        stop = 64'h7fff_ffff_ffff_ffff;
        if (index + 1 < history[key].size()) begin
          stop = history[key][index+1].since;
        end
        if (history[key][index].since <= to && stop > from) begin
          found.push_back(history[key][index]);
        end
      end
      return found;
    endfunction
  endclass

  // One pipe's residency cache, known only as far as the ports show it.
  // A region can hit once a miss of it may have queued a fill; a test can
  // require a hit or a miss where the fill is certain or impossible.
  class srr_cache_model;
    longint first_miss[bit [17:0]];
    longint queued[bit [17:0]];
    bit must_hit[bit [17:0]];
    bit must_miss[bit [17:0]];
    longint hit_from[bit [17:0]];
    int key_hits[bit [17:0]];
    longint drop_low;
    longint drop_high;
    int unsigned hits;
    int unsigned misses;
    int unsigned unclear;
    longint soonest_fill;
    bit hit_seen[bit [17:0]];

    function new();
      clear();
      hits = 0;
      misses = 0;
      unclear = 0;
      soonest_fill = 64'h7fff_ffff_ffff_ffff;
    endfunction

    function void clear();
      first_miss.delete();
      hit_seen.delete();
      queued.delete();
      must_hit.delete();
      must_miss.delete();
      hit_from.delete();
      key_hits.delete();
      drop_low = 0;
      drop_high = 0;
    endfunction

    function void clear_drops();
      drop_low = 0;
      drop_high = 0;
    endfunction

    function bit hit_possible(bit [17:0] key, longint when);
      if (must_miss.exists(key)) begin
        return 1'b0;
      end
      if (!first_miss.exists(key)) begin
        return 1'b0;
      end
      return first_miss[key] < when;
    endfunction

    function bit miss_possible(bit [17:0] key, longint when);
      if (must_hit.exists(key)) begin
        return 1'b0;
      end
      return !(hit_from.exists(key) && when >= hit_from[key]);
    endfunction

    function void expect_hit(bit [17:0] key);
      must_hit[key] = 1'b1;
      must_miss.delete(key);
    endfunction

    function void expect_miss(bit [17:0] key);
      must_miss[key] = 1'b1;
      must_hit.delete(key);
      hit_from.delete(key);
    endfunction

    // require hits from a lookup edge on, once a fill is due by then
    function void expect_hit_from(bit [17:0] key, longint when);
      hit_from[key] = when;
    endfunction

    function void forget_outcomes();
      key_hits.delete();
    endfunction

    function int hits_of(bit [17:0] key);
      return key_hits.exists(key) ? key_hits[key] : 0;
    endfunction

    // forget required hits in a set that an update may invalidate
    function void forget_set(bit [6:0] set, bit [17:0] spared, bit spare);
      keys_t doomed;
      foreach (must_hit[key]) begin
        if (cache_set(key) == set && !(spare && key == spared)) begin
          doomed.push_back(key);
        end
      end
      foreach (hit_from[key]) begin
        if (cache_set(key) == set && !(spare && key == spared)) begin
          doomed.push_back(key);
        end
      end
      foreach (doomed[index]) begin
        must_hit.delete(doomed[index]);
        hit_from.delete(doomed[index]);
      end
    endfunction

    // record the outcome of one pass's bank reads at edge when
    function void record(longint when, reads_t reads, bit [3:0][1:0] kinds);
      keys_t possible;
      keys_t certain;
      keys_t aged;
      bit [17:0] key;
      int fresh;
      foreach (queued[entry]) begin
        if (queued[entry] + FILL_BOUND_CYCLES < when) begin
          aged.push_back(entry);
        end
      end
      foreach (aged[index]) begin
        queued.delete(aged[index]);
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        if (reads.valid[bank]) begin
          key = reads.key[bank];
          if (kinds[bank] == KIND_HIT) begin
            hits++;
            key_hits[key] = hits_of(key) + 1;

            // time the first fill of a region from its first miss
            if (first_miss.exists(key) && !hit_seen.exists(key)) begin
              hit_seen[key] = 1'b1;
              if (when - first_miss[key] < soonest_fill) begin
                soonest_fill = when - first_miss[key];
              end
            end
          end else if (kinds[bank] == KIND_MISS) begin
            misses++;
          end else begin
            unclear++;
          end
          if (kinds[bank][0] && !holds(possible, key)) begin
            possible.push_back(key);
          end
          if (kinds[bank] == KIND_MISS && !holds(certain, key)) begin
            certain.push_back(key);
          end
        end
      end

      // bound the cycles with a dropped miss
      fresh = 0;
      foreach (certain[index]) begin
        if (!queued.exists(certain[index])) begin
          fresh++;
        end
      end
      if (fresh >= 2) begin
        drop_low++;
      end
      if (possible.size() >= 2 || (possible.size() == 1 && queued.num() >= LEAST_QUEUE_DEPTH)) begin
        drop_high++;
      end

      // note the fills that a miss may queue, which may evict the other way of the set
      foreach (possible[index]) begin
        key = possible[index];
        queued[key] = when;
        if (!first_miss.exists(key)) begin
          first_miss[key] = when;
        end
        forget_set(cache_set(key), key, 1'b1);
      end

      // free the entry of a region that surely hit, since its fill was written
      for (int bank = 0; bank < BANKS; bank++) begin
        if (reads.valid[bank]) begin
          key = reads.key[bank];
          if (kinds[bank] == KIND_HIT && queued.exists(key) && queued[key] + 16 < when) begin
            queued.delete(key);
          end
          must_miss.delete(key);
        end
      end
    endfunction
  endclass

  // One pipe: predicts and checks every beat from the footprint, bank select,
  // tag compare against the cache model, clamp, second footprint and merge.
  class srr_pipe_model;
    srr_cache_model cache;
    srr_store_model store;
    int quad_drops;
    int unsigned quads;
    int unsigned combinations;

    function new(srr_store_model shared_store);
      store = shared_store;
      cache = new();
      quad_drops = 0;
      quads = 0;
      combinations = 0;
    endfunction

    function void clear();
      cache.clear();
      quad_drops = 0;
    endfunction

    function void count_quad_drop();
      if (quad_drops < COUNTER_LIMIT) begin
        quad_drops++;
      end
    endfunction

    // allowed outcomes of one region's read: a miss, or a hit on a content
    // that the store held within the visibility window
    function outcomes_t region_outcomes(bit [17:0] key, longint when, slot_t slot);
      outcomes_t outcomes;
      versions_t versions;
      outcome_t outcome;
      bit merged;
      if (cache.miss_possible(key, when)) begin
        outcome.min_lod = slot.tail;
        outcome.resident = '0;
        outcome.kinds = KIND_MISS;
        outcomes.push_back(outcome);
      end
      if (cache.hit_possible(key, when)) begin
        versions = store.versions_between(key, when - UPDATE_VISIBLE_CYCLES, when);
        foreach (versions[version]) begin
          outcome.min_lod = versions[version].min_lod == 4'd15 ? slot.tail : versions[version].min_lod;
          outcome.resident = versions[version].resident;
          outcome.kinds = KIND_HIT;
          merged = 1'b0;
          foreach (outcomes[known]) begin
            if (outcomes[known].min_lod == outcome.min_lod && outcomes[known].resident == outcome.resident) begin
              outcomes[known].kinds |= KIND_HIT;
              merged = 1'b1;
            end
          end
          if (!merged) begin
            outcomes.push_back(outcome);
          end
        end
      end
      return outcomes;
    endfunction

    // Check one quad's beats (the second only for trilinear) and record the
    // outcomes that explain them. Every bank that reads a region in a cycle
    // sees the same hit or miss, because fills and invalidations write all
    // four banks of a set together. Returns an empty string on a match.
    function string check(quad_t quad, slot_t slot, longint lookup_edge, logic [639:0] first_beat,
                          logic [639:0] second_beat);
      int passes;
      taps_t taps[2];
      reads_t reads[2];
      bit [17:0] regions[8];
      int region_pass[8];
      int dimensions;
      outcomes_t options[8];
      outcomes_t choices[8];
      bit [1:0] kinds[8];
      bit [3:0][1:0] bank_kinds;
      int counts[8];
      int pick[8];
      int total;
      int remainder;
      int matching;
      effects_t effects[2];
      lookup_t lookups[2];
      clamp_t clamp;
      beat_t expected[2];
      logic [639:0] observed[2];
      bit [5:0] slot_index;
      bit [17:0] key;
      int bank;
      bit [15:0] bits;
      bit keep;
      bit known;
      string report;
      string unmatched;

      quads++;
      passes = slot.trilinear ? 2 : 1;
      slot_index = quad_slot(quad);
      observed[0] = first_beat;
      observed[1] = second_beat;
      report = "";

      // collect the distinct regions that each pass reads
      dimensions = 0;
      for (int pass = 0; pass < passes; pass++) begin
        taps[pass] = quad_footprint(quad, quad_lods(quad), slot, pass[0]);
        reads[pass] = select_banks(taps[pass], slot, slot_index);
        for (int reader = 0; reader < BANKS; reader++) begin
          if (reads[pass].valid[reader]) begin
            known = 1'b0;
            for (int index = 0; index < dimensions; index++) begin
              if (region_pass[index] == pass && regions[index] == reads[pass].key[reader]) begin
                known = 1'b1;
              end
            end
            if (!known) begin
              regions[dimensions] = reads[pass].key[reader];
              region_pass[dimensions] = pass;
              dimensions++;
            end
          end
        end
      end

      // prune each region's allowed outcomes by the resident bits of the beat
      for (int index = 0; index < dimensions; index++) begin
        key = regions[index];
        options[index] = region_outcomes(key, lookup_edge + region_pass[index], slot);
        choices[index].delete();
        kinds[index] = '0;
        for (int option = 0; option < options[index].size(); option++) begin
          keep = 1'b1;
          for (int tap = 0; tap < TAPS; tap++) begin
            bank = int'(tap_parity(taps[region_pass[index]][tap]));
            bits = parity_bits(options[index][option].resident, bank);
            if (taps[region_pass[index]][tap].mip < slot.tail && reads[region_pass[index]].key[bank] == key
                && tap_key(taps[region_pass[index]][tap], slot_index) == key
                && observed[region_pass[index]][37*tap+32] !== bits[tap_bit(taps[region_pass[index]][tap])]) begin
              keep = 1'b0;
            end
          end
          if (keep) begin
            choices[index].push_back(options[index][option]);
          end
        end
        if (choices[index].size() == 0) begin
          report = {report, $sformatf(" pass %0d region %h: %s;", region_pass[index], key,
                                      options[index].size() == 0 ? "no outcome allowed"
                                      : options[index].size() == 1 && options[index][0].kinds == KIND_MISS
                                        ? "a miss is the only allowed outcome but the resident bits differ"
                                      : options[index].size() == 1 ? "the only allowed outcome gives other resident bits"
                                      : "no allowed outcome gives the resident bits")};
          choices[index] = options[index];
        end
      end

      // try every combination of the remaining outcomes
      total = 1;
      for (int index = 0; index < dimensions; index++) begin
        counts[index] = choices[index].size() > 0 ? choices[index].size() : 1;
        total *= counts[index];
      end
      if (total > 4096) begin
        return $sformatf(" too many outcomes to check (%0d)", total);
      end
      matching = 0;
      unmatched = "";
      for (int combination = 0; combination < total; combination++) begin
        remainder = combination;
        for (int index = 0; index < dimensions; index++) begin
          pick[index] = remainder % counts[index];
          remainder = remainder / counts[index];
        end
        for (int pass = 0; pass < 2; pass++) begin
          for (int reader = 0; reader < BANKS; reader++) begin
            effects[pass][reader] = miss_effect(slot);
            for (int index = 0; index < dimensions; index++) begin
              if (region_pass[index] == pass && reads[pass].valid[reader] && regions[index] == reads[pass].key[reader]
                  && choices[index].size() > 0) begin
                effects[pass][reader].min_lod = choices[index][pick[index]].min_lod;
                effects[pass][reader].resident = parity_bits(choices[index][pick[index]].resident, reader);
              end
            end
          end
          lookups[pass] = '0;
          if (pass < passes) begin
            lookups[pass] = resolve_taps(quad, taps[pass], reads[pass], effects[pass], slot);
          end
        end
        clamp = clamp_quad(quad, lookups[0], lookups[1], slot.trilinear);
        keep = 1'b1;
        for (int pass = 0; pass < passes; pass++) begin
          expected[pass] = build_beat(quad, slot, clamp, pass[0], lookups[pass].resident);
          if (expected[pass] !== observed[pass]) begin
            keep = 1'b0;
            if (combination == 0) begin
              unmatched = {unmatched, $sformatf(" beat %0d:%s", pass, beat_difference(expected[pass], observed[pass]))};
            end
          end
        end
        if (keep && report == "") begin
          matching++;
          for (int index = 0; index < dimensions; index++) begin
            kinds[index] |= choices[index][pick[index]].kinds;
          end
        end
      end
      combinations += total;

      if (report != "" || matching == 0) begin
        return {report, unmatched};
      end
      for (int pass = 0; pass < passes; pass++) begin
        bank_kinds = '0;
        for (int reader = 0; reader < BANKS; reader++) begin
          for (int index = 0; index < dimensions; index++) begin
            if (region_pass[index] == pass && reads[pass].valid[reader] && regions[index] == reads[pass].key[reader]) begin
              bank_kinds[reader] = kinds[index];
            end
          end
        end
        cache.record(lookup_edge + pass, reads[pass], bank_kinds);
      end
      return "";
    endfunction
  endclass

endpackage
