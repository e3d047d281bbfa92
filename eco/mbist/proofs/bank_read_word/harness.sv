// Pipe rules and read-word state

// The engine runs only in bist mode after a start, and no quad is in the pipe
// then. Each consumer of bank 2's read word takes it only after an edge at
// which the bank had a read pending: the tag compare for a quad that read the
// bank, the miss queue for the way of a request that bank 2 made, and the
// engine for its own reads.
module bank_read_word_harness (
  input  logic        tclk,
  input  logic        rst_n,
  input  logic        mbist_mode,
  input  logic        mbist_start,
  input  logic        bist_active,
  input  logic        pass_valid,
  input  logic        footprint_valid,
  input  logic        select_valid,
  input  logic        lookup_valid,
  input  logic [3:0]  bank_read,
  input  logic        input_valid,
  input  logic        scale_valid,
  input  logic        select_valid_inner,
  input  logic [3:0]  select_read,
  input  logic        read_pending,
  input  logic [3:0]  request_valid,
  input  logic        issuing,
  input  logic [1:0]  finishing,
  input  logic [1:0]  check,
  (* keep *) output logic        pending_before,
  (* keep *) output logic [3:0]  way_used
);

  logic start_seen;
  logic quad_in_pipe;

  pipe_mode_rules u_rules (.*);

  always_ff @(posedge tclk) begin
    pending_before <= read_pending;
  end

  // check the engine and the quads against the mode
  assign quad_in_pipe = input_valid | pass_valid | scale_valid | footprint_valid | select_valid_inner
                        | select_valid | lookup_valid;

  always_comb begin
    assert (!bist_active || start_seen);
    assert (!start_seen || mbist_mode || !rst_n);
    assert (!(mbist_mode && rst_n) || !quad_in_pipe);
    assert (!issuing || bist_active);
    assert (!finishing[0] || (bist_active && !issuing));
    assert (!finishing[1] || !issuing);
  end

  // check that each use of the word follows a read
  always_comb begin
    assert (!(select_valid_inner && select_read[2]) || read_pending);
    assert (!(select_valid && bank_read[2]) || pending_before);
    assert (!check[0] || read_pending);
    assert (!check[1] || pending_before);
  end

  // mark where bank 2's word and way are used; the other ways always are
  assign way_used = request_valid | 4'b1011;

endmodule

bind srr_pipe bank_read_word_harness u_harness (
  .tclk               (tclk),
  .rst_n              (rst_n),
  .mbist_mode         (mbist_mode),
  .mbist_start        (mbist_start),
  .bist_active        (bist_active),
  .pass_valid         (pass_valid),
  .footprint_valid    (footprint_valid),
  .select_valid       (select_valid),
  .lookup_valid       (lookup_valid),
  .bank_read          (bank_read),
  .input_valid        (),
  .scale_valid        (),
  .select_valid_inner (),
  .select_read        (),
  .read_pending       (),
  .request_valid      (),
  .issuing            (),
  .finishing          (),
  .check              (),
  .pending_before     (),
  .way_used           ()
);
