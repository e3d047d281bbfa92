// Umber-SRR shared types

package srr_pkg;

  // quad input fields
  localparam int QIN_W       = 230;
  localparam int PIXEL_W     = 56;
  localparam int COORD_W     = 24;
  localparam int LOD_W       = 8;

  // quad output fields
  localparam int QOUT_W      = 640;
  localparam int TAP_W       = 37;

  // slot register
  localparam int SLOT_W      = 13;
  localparam int SLOTS       = 64;

  // region key, cache and store words
  localparam int KEY_W       = 18;
  localparam int REGION_W    = 12;
  localparam int SET_W       = 7;
  localparam int TAG_W       = 11;
  localparam int STORE_SET_W = 8;
  localparam int ENTRY_W     = 5;
  localparam logic [3:0] MIN_LOD_TAIL = 4'd15;

  typedef struct packed {
    logic       trilinear;
    logic [3:0] tail;
    logic [3:0] log2_height;
    logic [3:0] log2_width;
  } slot_t;

  typedef struct packed {
    logic        valid;
    logic [10:0] tag;
    logic [3:0]  min_lod;
    logic [15:0] resident;
  } cache_way_t;

  // one pixel of a quad; fractions below half a texel never move a tap
  typedef struct packed {
    logic [7:0]  lod;
    logic [23:7] v;
    logic [23:7] u;
  } pixel_t;

  // one pass of a quad through the pipe
  typedef struct packed {
    logic         beat;
    logic [5:0]   slot;
    slot_t        entry;
    pixel_t [3:0] pixels;
  } pass_t;

  // two texel columns and two texel rows of a pixel at its mip
  typedef struct packed {
    logic [3:0]  mip;
    logic [13:0] y1;
    logic [13:0] y0;
    logic [13:0] x1;
    logic [13:0] x0;
  } footprint_t;

  // lookup and clamp results that travel with the rewritten footprint
  typedef struct packed {
    logic            beat;
    logic            trilinear;
    logic [5:0]      slot;
    logic [3:0]      tail;
    logic [3:0]      clamped;
    logic [3:0][7:0] lod;
    logic [15:0]     resident;
  } result_t;

  // quad output fields
  typedef struct packed {
    logic [3:0] first;
    logic       resident;
    logic [3:0] mip;
    logic [6:0] tile_y;
    logic [6:0] tile_x;
    logic [6:0] texel_y;
    logic [6:0] texel_x;
  } tap_t;

  typedef struct packed {
    logic [3:0]      tail_flags;
    logic            trilinear;
    logic            beat;
    logic [5:0]      slot;
    logic [3:0]      clamped;
    logic [3:0][7:0] lod;
    tap_t [15:0]     taps;
  } quad_out_t;

  // cache set of a region key; the key's top bits belong to the tag alone
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [SET_W-1:0] cache_set(input logic [KEY_W-1:0] key);
    return key[6:0] ^ key[13:7];
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // store set of a region key; its low bits are the cache set
  function automatic logic [STORE_SET_W-1:0] store_set(input logic [KEY_W-1:0] key);
    return {key[17] ^ key[14], cache_set(key)};
  endfunction

  // one parity's 16 residency bits out of a region's 64
  function automatic logic [15:0] parity_bits(input logic [63:0] resident, input logic [1:0] parity);
    logic [15:0] bits;
    for (int index = 0; index < 16; index++) begin
      bits[index] = resident[{index[3:2], parity[1], index[1:0], parity[0]}];
    end
    return bits;
  endfunction

endpackage
