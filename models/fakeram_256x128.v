// Single-port RAM model, 256 x 128

// One fault for the memory test, set by the testbench. The model takes it
// only in the copy whose instance path names its way, and the defaults leave
// every copy fault free.
package ram_fault_pkg;
  localparam int NONE = 0;
  localparam int STUCK = 1;
  localparam int COUPLING = 2;
  localparam int DECODER = 3;

  int kind = NONE;
  int way = 0;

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

module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] memory [0:255];

  int way_number;
  reg [7:0]   address;
  reg [127:0] written;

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

  // find this copy's way
  initial begin
    way_number = path_number($sformatf("%m"), "way[");
  end

  // match this copy against the fault
  function automatic bit faulty();
    return ram_fault_pkg::kind != ram_fault_pkg::NONE && ram_fault_pkg::way == way_number;
  endfunction

  // apply a decoder fault to an address
  function automatic [7:0] decoded(input [7:0] address);
    if (faulty() && ram_fault_pkg::kind == ram_fault_pkg::DECODER) begin
      address[ram_fault_pkg::address_bit] = ram_fault_pkg::value;
    end
    return address;
  endfunction

  // apply a stuck cell to a word
  function automatic [127:0] held(input [7:0] address, input [127:0] data);
    if (faulty() && ram_fault_pkg::kind == ram_fault_pkg::STUCK && address == ram_fault_pkg::word) begin
      data[ram_fault_pkg::cell_bit] = ram_fault_pkg::value;
    end
    return data;
  endfunction

  // write or read one word
  always @(posedge clk) begin
    address = decoded(addr_in);
    if (ce_in && we_in) begin
      written = wd_in;

      // force the victim when the aggressor changes to its trigger value
      if (faulty() && ram_fault_pkg::kind == ram_fault_pkg::COUPLING && address == ram_fault_pkg::aggressor_word
          && written[ram_fault_pkg::aggressor_bit] == ram_fault_pkg::trigger
          && memory[address][ram_fault_pkg::aggressor_bit] != ram_fault_pkg::trigger) begin
        if (ram_fault_pkg::word == address) begin
          written[ram_fault_pkg::cell_bit] = ram_fault_pkg::value;
        end else begin
          memory[ram_fault_pkg::word][ram_fault_pkg::cell_bit] <= ram_fault_pkg::value;
        end
      end
      memory[address] <= held(address, written);
    end
    if (ce_in && !we_in) begin
      rd_out <= held(address, memory[address]);
    end
  end

endmodule
