// Single-port SRAM macro models with one memory fault chosen by plusargs, for the memory test bench.

module memory_fault_array #(
  parameter int WORDS  = 1024,
  parameter int BITS   = 32,
  parameter int ADDR_W = 10
) (
  input  logic              A_CLK,
  input  logic              A_MEN,
  input  logic              A_WEN,
  input  logic              A_REN,
  input  logic [ADDR_W-1:0] A_ADDR,
  input  logic [BITS-1:0]   A_DIN,
  input  logic              A_DLY,
  output logic [BITS-1:0]   A_DOUT,
  input  logic [BITS-1:0]   A_BM,
  input  logic              A_BIST_CLK,
  input  logic              A_BIST_EN,
  input  logic              A_BIST_MEN,
  input  logic              A_BIST_WEN,
  input  logic              A_BIST_REN,
  input  logic [ADDR_W-1:0] A_BIST_ADDR,
  input  logic [BITS-1:0]   A_BIST_DIN,
  input  logic [BITS-1:0]   A_BIST_BM
);

  typedef enum int {
    NONE, STUCK, TRANSITION_UP, TRANSITION_DOWN, ALIAS_ALSO, ALIAS_INSTEAD,
    INVERSION_UP, INVERSION_DOWN, IDEMPOTENT_UP, IDEMPOTENT_DOWN, DOUT, MASK
  } kind_t;

  logic [BITS-1:0] memory [WORDS];
  logic [BITS-1:0] read_word;

  // PLACE AND FAULT
  // The macro number comes from the instance path, which the routed netlist keeps as one escaped
  // name, so only the generate indices are looked for.
  int    macro = -1;
  kind_t kind = NONE;
  int    fault_address = 0;
  int    fault_bit = 0;
  int    fault_address2 = 0;
  int    fault_bit2 = 0;
  logic  fault_value = 1'b0;
  logic [BITS-1:0] mask_bits = '0;    // a mask fault holds bits fault_bit to fault_bit2, or fault_bit alone

  function automatic int index_after(input string path, input string key);
    for (int position = 0; position + key.len() < path.len(); position++) begin
      if (path.substr(position, position + key.len() - 1) == key) begin
        byte character = path[position + key.len()];
        if (character >= "0" && character <= "9") return character - "0";
      end
    end
    return -1;
  endfunction

  function automatic int macro_of(input string path);
    int detector = index_after(path, "gen_detector[");
    int bank = index_after(path, "gen_bank[");
    bit filter = 1'b0;
    for (int position = 0; position + 8 <= path.len(); position++)
      if (path.substr(position, position + 7) == "u_filter") filter = 1'b1;
    if (detector < 0) return -1;
    if (filter) return 6 + detector;
    if (bank < 0) return -1;
    return 2 * detector + bank;
  endfunction

  function automatic kind_t kind_of(input string name);
    case (name)
      "stuck":           return STUCK;
      "transition_up":   return TRANSITION_UP;
      "transition_down": return TRANSITION_DOWN;
      "alias_also":      return ALIAS_ALSO;
      "alias_instead":   return ALIAS_INSTEAD;
      "inversion_up":    return INVERSION_UP;
      "inversion_down":  return INVERSION_DOWN;
      "idempotent_up":   return IDEMPOTENT_UP;
      "idempotent_down": return IDEMPOTENT_DOWN;
      "dout":            return DOUT;
      "mask":            return MASK;
      default:           return NONE;
    endcase
  endfunction

  initial begin
    string path;
    string name;
    int    target;
    int    twin;
    int    value;
    path = $sformatf("%m");
    macro = macro_of(path);
    if (macro < 0) $display("MEMORY MODEL ERROR no macro number in %s", path);

    // Cells that are never written, behind a mask stuck at 0, need a known power-up value. The
    // mask fault below clears its own, and a run that forces a mask net asks for the whole array.
    if ($value$plusargs("power_up=%d", value))
      for (int address = 0; address < WORDS; address++) memory[address] = {BITS{value[0]}};

    // A second macro can take the same fault, so that two macros fail at the same edges.
    if (!$value$plusargs("fault_macro=%d", target)) target = -1;
    if (!$value$plusargs("fault_macro2=%d", twin)) twin = -1;
    if ($value$plusargs("fault=%s", name) && macro >= 0 && (target == macro || twin == macro)) begin
      kind = kind_of(name);
      if (kind == NONE) $display("MEMORY MODEL ERROR unknown fault %s", name);
      void'($value$plusargs("fault_addr=%d", fault_address));
      void'($value$plusargs("fault_bit=%d", fault_bit));
      void'($value$plusargs("fault_addr2=%d", fault_address2));
      void'($value$plusargs("fault_bit2=%d", fault_bit2));
      if ($value$plusargs("fault_value=%d", value)) fault_value = value[0];
      if (fault_address >= WORDS || fault_address2 >= WORDS || fault_bit >= BITS || fault_bit2 >= BITS)
        $display("MEMORY MODEL ERROR fault outside macro %0d", macro);
      if (kind == STUCK) memory[fault_address][fault_bit] = fault_value;
      for (int index = 0; index < BITS; index++)
        mask_bits[index] = kind == MASK && (index == fault_bit || (index > fault_bit && index <= fault_bit2));
      if (kind == MASK && fault_value == 1'b0)
        for (int address = 0; address < WORDS; address++) memory[address] &= ~mask_bits;
    end
    $display("MEMORY MODEL macro %0d fault %s address %0d bit %0d address2 %0d bit2 %0d value %0d path %s",
             macro, kind == NONE ? "none" : name, fault_address, fault_bit, fault_address2, fault_bit2,
             fault_value, path);
  end

  // BIST SELECT
  logic [ADDR_W-1:0] addr_mux;
  logic [BITS-1:0]   din_mux;
  logic [BITS-1:0]   bm_mux;
  logic              men_mux;
  logic              wen_mux;
  logic              ren_mux;
  logic              clk_mux;

  assign addr_mux = (A_BIST_EN == 1'b1) ? A_BIST_ADDR : A_ADDR;
  assign din_mux  = (A_BIST_EN == 1'b1) ? A_BIST_DIN : A_DIN;
  assign bm_mux   = (A_BIST_EN == 1'b1) ? A_BIST_BM : A_BM;
  assign men_mux  = (A_BIST_EN == 1'b1) ? A_BIST_MEN : A_MEN;
  assign wen_mux  = (A_BIST_EN == 1'b1) ? A_BIST_WEN : A_WEN;
  assign ren_mux  = (A_BIST_EN == 1'b1) ? A_BIST_REN : A_REN;
  assign clk_mux  = (A_BIST_EN == 1'b1) ? A_BIST_CLK : A_CLK;

  // CELL ARRAY
  task automatic store(input int target, input logic [BITS-1:0] data, input logic [BITS-1:0] mask);
    logic old_bit;
    logic new_bit;
    old_bit = memory[target][fault_bit];
    memory[target] = (memory[target] & ~mask) | (data & mask);
    if (target != fault_address) return;

    case (kind)
      STUCK:           memory[target][fault_bit] = fault_value;
      TRANSITION_UP:   if (old_bit === 1'b0 && memory[target][fault_bit] === 1'b1) memory[target][fault_bit] = 1'b0;
      TRANSITION_DOWN: if (old_bit === 1'b1 && memory[target][fault_bit] === 1'b0) memory[target][fault_bit] = 1'b1;
      default: ;
    endcase

    new_bit = memory[target][fault_bit];
    if (((kind == INVERSION_UP || kind == IDEMPOTENT_UP) && old_bit === 1'b0 && new_bit === 1'b1)
        || ((kind == INVERSION_DOWN || kind == IDEMPOTENT_DOWN) && old_bit === 1'b1 && new_bit === 1'b0)) begin
      if (kind == INVERSION_UP || kind == INVERSION_DOWN)
        memory[fault_address2][fault_bit2] = ~memory[fault_address2][fault_bit2];
      else
        memory[fault_address2][fault_bit2] = fault_value;
    end
  endtask

  // A mask fault sits on the array's own write-mask lines behind the port select, so writes through
  // either port take the stuck bits, at every address.
  task automatic write_word(input int address, input logic [BITS-1:0] data, input logic [BITS-1:0] mask);
    if (kind == MASK) mask = fault_value ? mask | mask_bits : mask & ~mask_bits;
    if (kind == ALIAS_INSTEAD && address == fault_address) begin
      store(fault_address2, data, mask);
    end else begin
      store(address, data, mask);
      if (kind == ALIAS_ALSO && address == fault_address) store(fault_address2, data, mask);
    end
  endtask

  // Both words of an aliased pair drive the bit lines together, read as a wired AND.
  function automatic logic [BITS-1:0] fetch(input int address);
    if (kind == ALIAS_INSTEAD && address == fault_address) return memory[fault_address2];
    if (kind == ALIAS_ALSO && address == fault_address) return memory[address] & memory[fault_address2];
    return memory[address];
  endfunction

  always @(posedge clk_mux) begin
    if (men_mux == 1'b1 && wen_mux == 1'b1) begin
      if (!$isunknown(addr_mux)) write_word(int'(addr_mux), din_mux, bm_mux);
      if (ren_mux == 1'b1) read_word <= $isunknown(addr_mux) ? 'x : fetch(int'(addr_mux));
    end else if (men_mux == 1'b1 && ren_mux == 1'b1) begin
      read_word <= $isunknown(addr_mux) ? 'x : fetch(int'(addr_mux));
    end
  end

  always_comb begin
    A_DOUT = read_word;
    if (kind == DOUT) A_DOUT[fault_bit] = fault_value;
  end

  // BIST PORT RECORD
  // Edges are counted from the start of the test: the select rises at edge 1, so the first edge
  // that samples it high is edge 2. Each access is folded into a signature that the reference
  // model predicts. A write of one half then inverts bit 15 (lower) or 26 (upper) of it, and a
  // write with any other partial mask folds that mask in, which the model never predicts.
  localparam logic [BITS-1:0] FULL  = '1;
  localparam logic [BITS-1:0] LOWER = FULL >> (BITS / 2);
  bit              selected = 1'b0;
  int              edge_number = 0;
  int              first_access = -1;
  int              last_access = -1;
  int              reads = 0;
  int              writes = 0;
  int unsigned     signature = 0;

  function automatic int unsigned fold(input logic [BITS-1:0] word);
    int unsigned folded = 0;
    for (int low = 0; low < BITS; low += 32) folded ^= 32'(word >> low);
    return folded;
  endfunction

  always @(posedge clk_mux) begin
    if (A_BIST_EN === 1'b1) begin
      if (!selected) begin
        selected = 1'b1;
        edge_number = 2;
        first_access = -1;
        last_access = -1;
        reads = 0;
        writes = 0;
        signature = 0;
      end else begin
        edge_number++;
      end
      if (men_mux === 1'b1 && (wen_mux === 1'b1 || ren_mux === 1'b1)) begin
        if (first_access < 0) first_access = edge_number;
        last_access = edge_number;
        if (wen_mux === 1'b1) writes++;
        else reads++;
        signature = signature * 33 + (edge_number ^ (int'(addr_mux) << 16) ^ (int'(wen_mux === 1'b1) << 30)
                                      ^ (wen_mux === 1'b1 ? fold(din_mux) : 0));
        if (wen_mux === 1'b1 && bm_mux !== FULL) begin
          if (bm_mux === LOWER) signature ^= 1 << 15;
          else if (bm_mux === ~LOWER) signature ^= 1 << 26;
          else signature ^= fold(bm_mux) ^ 1;
        end
      end
    end else if (selected) begin
      selected = 1'b0;
      $display("MEMORY MODEL macro %0d select %0d to %0d accesses %0d to %0d reads %0d writes %0d signature %08h",
               macro, 2, edge_number, first_access, last_access, reads, writes, signature);
    end
  end

endmodule

module RM_IHPSG13_1P_1024x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  memory_fault_array #(.WORDS(1024), .BITS(32), .ADDR_W(10)) u_array (.*);

endmodule

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  memory_fault_array #(.WORDS(1024), .BITS(64), .ADDR_W(10)) u_array (.*);

endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [5:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [5:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  memory_fault_array #(.WORDS(64), .BITS(64), .ADDR_W(6)) u_array (.*);

endmodule
