// Reads after the store sweep

// The router offers a read only once the block is ready, and the block is
// ready only after the store sweep.
module store_read_ready_harness (
  input logic read_valid,
  input logic ready,
  input logic store_swept
);

  always_comb begin
    assert (!ready || store_swept);
    assert (!read_valid || store_swept);
  end

endmodule

bind umber_srr store_read_ready_harness u_harness (.*);
