package hmg_sram_fault_pkg;

  // memory 0 is the even 64-bit SRAM, 1 the odd 64-bit, 2 the even 48-bit, 3 the odd 48-bit
  typedef struct {
    int strip;
    int memory;
    int address;
    int bit_index;
    int read_number;
  } fault_t;

  // armed faults, each taken once
  fault_t faults [$];
  int taken = 0;

  // clock edges at which a macro saw the idle port enabled, against the modes' case analysis. They are
  // counted once the bench has held reset for its first six AXI clocks (idle_port_counting). Before that,
  // reset has been low since time 0 without an edge, so the registers keep the simulator's random start
  // values until the first clock edge applies the reset, and the first edge can see either port enabled.
  bit idle_port_counting = 1'b0;
  int idle_port_enables = 0;
  string first_idle_port_enable = "";

  function automatic int find(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

endpackage

// The two SRAM macros behave as the kit's functional model. An armed fault inverts one bit of
// one read on the BIST port and leaves the stored word intact. read_number counts the BIST
// reads of the fault's address since A_BIST_EN rose, so reads 1 to 5 fall in elements 1 to 5
// of the solid background and reads 6 to 10 in those of the checkerboard. Faults must be armed
// before A_BIST_EN rises, because reads are counted only while one is armed.
module hmg_sram_behaviour #(
  parameter int WIDTH = 64
) (
  input  wire             A_CLK,
  input  wire             A_MEN,
  input  wire             A_WEN,
  input  wire             A_REN,
  input  wire [7:0]       A_ADDR,
  input  wire [WIDTH-1:0] A_DIN,
  input  wire [WIDTH-1:0] A_BM,
  output wire [WIDTH-1:0] A_DOUT,
  input  wire             A_BIST_CLK,
  input  wire             A_BIST_EN,
  input  wire             A_BIST_MEN,
  input  wire             A_BIST_WEN,
  input  wire             A_BIST_REN,
  input  wire [7:0]       A_BIST_ADDR,
  input  wire [WIDTH-1:0] A_BIST_DIN,
  input  wire [WIDTH-1:0] A_BIST_BM
);

  import hmg_sram_fault_pkg::*;

  logic [WIDTH-1:0] memory [256];
  logic [WIDTH-1:0] read_data;

  // port select
  wire             clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire             enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire             write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire             read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]       address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [WIDTH-1:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire [WIDTH-1:0] merged = (memory[address] & ~mask) | (data & mask);

  // own place, from the instance path
  int strip = -1;
  int slot = -1;

  initial begin
    string path;
    int at;
    byte digit;
    path = $sformatf("%m");
    at = find(path, "u_strip");
    digit = (at >= 0 && path.len() > at + 7) ? path.getc(at + 7) : 8'h0;
    if (digit >= "0" && digit <= "9")
      strip = digit - "0";
    if (find(path, "u_sram64_even") >= 0)
      slot = 0;
    else if (find(path, "u_sram64_odd") >= 0)
      slot = 1;
    else if (find(path, "u_sram48_even") >= 0)
      slot = 2;
    else if (find(path, "u_sram48_odd") >= 0)
      slot = 3;
  end

  // The timing modes hold the idle port's memory enable low: A_BIST_MEN while A_BIST_EN is low (func),
  // A_MEN while it is high (bist).
  always @(posedge A_CLK or posedge A_BIST_CLK) begin
    if (idle_port_counting &&
        ((A_BIST_EN === 1'b0 && A_BIST_MEN === 1'b1) || (A_BIST_EN === 1'b1 && A_MEN === 1'b1))) begin
      if (idle_port_enables == 0)
        first_idle_port_enable = $sformatf("%m at %0.3f ns, A_BIST_EN %b", $realtime, A_BIST_EN);
      idle_port_enables++;
    end
  end

  int reads [256];

  always @(posedge A_BIST_EN)
    reads = '{default: 0};

  always @(posedge clock) begin
    logic [WIDTH-1:0] flip;
    flip = '0;

    // faults
    if (A_BIST_EN && enable && read && !write && faults.size() > 0) begin
      reads[address]++;
      for (int i = faults.size() - 1; i >= 0; i--) begin
        if (faults[i].strip == strip && faults[i].memory == slot
            && faults[i].address == int'(address) && faults[i].read_number == reads[address]) begin
          flip[faults[i].bit_index] = 1'b1;
          faults.delete(i);
          taken++;
        end
      end
    end

    // access
    if (enable && write) begin
      memory[address] <= merged;
      if (read)
        read_data <= merged;
    end else if (enable && read) begin
      read_data <= memory[address] ^ flip;
    end
  end

  assign A_DOUT = read_data;

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  hmg_sram_behaviour #(.WIDTH(64)) u_behaviour (.*);

endmodule

module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [47:0] A_DIN,
  input  wire        A_DLY,
  output wire [47:0] A_DOUT,
  input  wire [47:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [47:0] A_BIST_DIN,
  input  wire [47:0] A_BIST_BM
);

  hmg_sram_behaviour #(.WIDTH(48)) u_behaviour (.*);

endmodule
