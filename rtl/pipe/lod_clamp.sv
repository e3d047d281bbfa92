// LOD clamp

module lod_clamp
  import srr_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            cg_test_en,
  input  logic            in_valid,
  input  pass_t           pass_in,
  input  logic [15:0]     resident_in,
  input  logic [3:0]      missing_in,
  input  logic [3:0][3:0] level_in,
  output logic            out_valid,
  output pass_t           pass_out,
  output logic [15:0]     resident_out,
  output logic [3:0]      clamped_out
);

  logic            partner;
  logic [3:0]      joint_missing;
  logic [3:0][3:0] joint_level;
  logic [3:0][7:0] clamped_lod;

  logic            held_clock;
  pass_t           held_pass;
  logic [3:0]      held_missing;
  logic [3:0][3:0] held_level;
  logic [3:0]      held_clamped;
  logic            exchange;

  // Pass A of a trilinear quad waits in the clamp register while pass B is
  // clamped here with the results of both passes. Pass A's footprint takes
  // the same result in that cycle, so both beats carry one LOD.
  assign partner = pass_in.beat;

  // join the results of both passes
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      joint_missing[p] = missing_in[p] | (partner & held_missing[p]);
      joint_level[p] = level_in[p];
      if (partner && held_level[p] > level_in[p]) begin
        joint_level[p] = held_level[p];
      end
    end
  end

  // raise the LOD of a pixel with a missing tap to its highest level
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (joint_missing[p] && joint_level[p] > pass_in.pixels[p].lod[7:4]) begin
        clamped_lod[p] = {joint_level[p], 4'd0};
      end else begin
        clamped_lod[p] = pass_in.pixels[p].lod;
      end
    end
  end

  // register the clamped pass and its own partial results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  clock_gate u_held_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (cg_test_en),
    .gclk    (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_pass.beat <= pass_in.beat;
    held_pass.slot <= pass_in.slot;
    held_pass.entry <= pass_in.entry;
    for (int p = 0; p < 4; p++) begin
      held_pass.pixels[p].u <= pass_in.pixels[p].u;
      held_pass.pixels[p].v <= pass_in.pixels[p].v;
      held_pass.pixels[p].lod <= clamped_lod[p];
    end
    resident_out <= resident_in;
    held_missing <= missing_in;
    held_level <= level_in;
    held_clamped <= joint_missing;
  end

  // give pass A the clamp of both passes
  assign exchange = held_pass.entry.trilinear & ~held_pass.beat;

  always_comb begin
    pass_out = held_pass;
    clamped_out = held_clamped;
    if (exchange) begin
      clamped_out = joint_missing;
      for (int p = 0; p < 4; p++) begin
        pass_out.pixels[p].lod = clamped_lod[p];
      end
    end
  end

endmodule
