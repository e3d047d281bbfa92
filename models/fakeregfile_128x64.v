// Register file model, 128 x 64

// One fault for the memory test, set by the testbench. The model takes it
// only in the copy whose instance path names its pipe and bank, and the
// defaults leave every copy fault free.
package regfile_fault_pkg;
  localparam int NONE = 0;
  localparam int STUCK = 1;
  localparam int COUPLING = 2;
  localparam int DECODER = 3;

  int kind = NONE;
  int pipe = 0;
  int bank = 0;

  // stuck cell, or the victim of a coupling fault, and its value
  int word = 0;
  int cell_bit = 0;
  bit value = 1'b0;

  // aggressor of a coupling fault, which acts when it is written to trigger
  int aggressor_word = 0;
  int aggressor_bit = 0;
  bit trigger = 1'b1;

  // decoder input held at value
  int address_bit = 0;
endpackage

module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] memory [0:127];

  int pipe_number;
  int bank_number;
  reg [6:0]  write_address;
  reg [63:0] written;

  // take the digit that follows a name in the instance path
  function automatic int path_number(string path, string name);
    for (int index = 0; index + name.len() < path.len(); index++) begin
      if (path.substr(index, index + name.len() - 1) == name && path[index + name.len()] >= "0"
          && path[index + name.len()] <= "9") begin
        return path[index + name.len()] - "0";
      end
    end
    return -1;
  endfunction

  // find this copy's pipe and bank
  initial begin
    pipe_number = path_number($sformatf("%m"), "pipe");
    bank_number = path_number($sformatf("%m"), "bank[");
  end

  // match this copy against the fault
  function automatic bit faulty();
    return regfile_fault_pkg::kind != regfile_fault_pkg::NONE && regfile_fault_pkg::pipe == pipe_number
           && regfile_fault_pkg::bank == bank_number;
  endfunction

  // apply a decoder fault to an address
  function automatic [6:0] decoded(input [6:0] address);
    if (faulty() && regfile_fault_pkg::kind == regfile_fault_pkg::DECODER) begin
      address[regfile_fault_pkg::address_bit] = regfile_fault_pkg::value;
    end
    return address;
  endfunction

  // apply a stuck cell to a word
  function automatic [63:0] held(input [6:0] address, input [63:0] data);
    if (faulty() && regfile_fault_pkg::kind == regfile_fault_pkg::STUCK && address == regfile_fault_pkg::word) begin
      data[regfile_fault_pkg::cell_bit] = regfile_fault_pkg::value;
    end
    return data;
  endfunction

  // write the bits under the mask
  always @(posedge wclk) begin
    if (wen_in) begin
      write_address = decoded(waddr_in);
      written = (memory[write_address] & ~wmask_in) | (wdata_in & wmask_in);

      // force the victim when the aggressor changes to its trigger value
      if (faulty() && regfile_fault_pkg::kind == regfile_fault_pkg::COUPLING
          && write_address == regfile_fault_pkg::aggressor_word
          && written[regfile_fault_pkg::aggressor_bit] == regfile_fault_pkg::trigger
          && memory[write_address][regfile_fault_pkg::aggressor_bit] != regfile_fault_pkg::trigger) begin
        if (regfile_fault_pkg::word == write_address) begin
          written[regfile_fault_pkg::cell_bit] = regfile_fault_pkg::value;
        end else begin
          memory[regfile_fault_pkg::word][regfile_fault_pkg::cell_bit] <= regfile_fault_pkg::value;
        end
      end
      memory[write_address] <= held(write_address, written);
    end
  end

  // register the read word
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= held(decoded(raddr_in), memory[decoded(raddr_in)]);
    end
  end

endmodule
