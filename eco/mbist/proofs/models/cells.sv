// Cells and memories for the mutant proofs

// The clock gate latches its enable while the clock is low, so that each
// gated register can be read back as a register with an enable.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_gate;

  always_latch begin
    if (!CLK) begin
      open_gate = ENA | SE;
    end
  end

  assign GCLK = CLK & open_gate;

endmodule

module INVx1_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule

module AO22x2_ASAP7_75t_R (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

// Each memory is cut out of the proof. Its read word is one input that both
// designs share, and only the pins that the memory model acts on are compared:
// an idle enable masks the address and the data, and a write mask masks the
// write data bit by bit.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  regfile_pins u_pins (
    .read       (ren_in),
    .read_set   (ren_in ? raddr_in : 7'd0),
    .read_word  (rdata_out),
    .write      (wen_in),
    .write_set  (wen_in ? waddr_in : 7'd0),
    .write_mask (wen_in ? wmask_in : 64'd0),
    .write_word (wen_in ? (wdata_in & wmask_in) : 64'd0)
  );

endmodule

(* blackbox *)
module regfile_pins (
  input  logic        read,
  input  logic [6:0]  read_set,
  output logic [63:0] read_word,
  input  logic        write,
  input  logic [6:0]  write_set,
  input  logic [63:0] write_mask,
  input  logic [63:0] write_word
);
endmodule

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  ram_pins u_pins (
    .enable     (ce_in),
    .write      (ce_in & we_in),
    .address    (ce_in ? addr_in : 8'd0),
    .write_word ((ce_in & we_in) ? wd_in : 128'd0),
    .read_word  (rd_out)
  );

endmodule

(* blackbox *)
module ram_pins (
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_word,
  output logic [127:0] read_word
);
endmodule
