// Behavioural model of the 256x32 memory macro for simulation
module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
  vccd1,
  vssd1,
`endif
  clk0,
  csb0,
  web0,
  wmask0,
  addr0,
  din0,
  dout0,
  clk1,
  csb1,
  addr1,
  dout1
);

  parameter NUM_WMASKS = 4;
  parameter DATA_WIDTH = 32;
  parameter ADDR_WIDTH = 8;
  parameter RAM_DEPTH = 1 << ADDR_WIDTH;

`ifdef USE_POWER_PINS
  inout vccd1;
  inout vssd1;
`endif
  input                   clk0;
  input                   csb0;
  input                   web0;
  input  [NUM_WMASKS-1:0] wmask0;
  input  [ADDR_WIDTH-1:0] addr0;
  input  [DATA_WIDTH-1:0] din0;
  output [DATA_WIDTH-1:0] dout0;
  input                   clk1;
  input                   csb1;
  input  [ADDR_WIDTH-1:0] addr1;
  output [DATA_WIDTH-1:0] dout1;

  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];
  reg [DATA_WIDTH-1:0] dout0;
  reg [DATA_WIDTH-1:0] dout1;
  reg                  read0;
  reg                  read1;
  reg [DATA_WIDTH-1:0] read_word0;
  reg [DATA_WIDTH-1:0] read_word1;
  integer              byte_index;

  // Port 0, read or byte-masked write
  always @(posedge clk0) begin
    read0 <= !csb0 && web0;
    read_word0 <= mem[addr0];
    if (!csb0 && !web0) begin
      for (byte_index = 0; byte_index < NUM_WMASKS; byte_index = byte_index + 1) begin
        if (wmask0[byte_index]) begin
          mem[addr0][byte_index*8 +: 8] <= din0[byte_index*8 +: 8];
        end
      end
    end
  end

  always @(negedge clk0) begin
    if (read0) begin
      dout0 <= read_word0;
    end
  end

  // Port 1, read only
  // The word is taken before a port 0 write of the same edge lands, so such a read returns the old data.
  always @(posedge clk1) begin
    read1 <= !csb1;
    read_word1 <= mem[addr1];
  end

  always @(negedge clk1) begin
    if (read1) begin
      dout1 <= read_word1;
    end
  end

endmodule
