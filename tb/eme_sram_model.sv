// Behavioural model of the two-port 1024x32 SRAM macro, with injected faults

package eme_sram_fault_pkg;

  localparam int MACROS = 10;
  localparam int WORDS = 1024;

  localparam int FAULT_STUCK_0 = 0;
  localparam int FAULT_STUCK_1 = 1;
  localparam int FAULT_NO_RISE = 2;
  localparam int FAULT_NO_FALL = 3;
  localparam int FAULT_ALIAS = 4;
  localparam int FAULT_BRIDGE = 5;

  // An alias sends every access of address to the word of other. A bridge
  // is a wired AND of bits bit_index and other of one word, seen on reads.
  typedef struct {
    int kind;
    int macro;
    int address;
    int bit_index;
    int other;
  } sram_fault_t;

  sram_fault_t faults [$];

  // cell contents, shared by the instances and read by the bench
  logic [31:0] memory [MACROS][WORDS];

  // accesses since the last clear_counts
  int reads [MACROS];
  int writes [MACROS];
  int others [MACROS];
  int collisions [MACROS];
  real first_access [MACROS];
  real last_access [MACROS];

  string paths [MACROS];

  function automatic string fault_text(sram_fault_t fault);
    case (fault.kind)
      FAULT_STUCK_0: return $sformatf("macro %0d address %0d bit %0d stuck at 0", fault.macro, fault.address,
                                      fault.bit_index);
      FAULT_STUCK_1: return $sformatf("macro %0d address %0d bit %0d stuck at 1", fault.macro, fault.address,
                                      fault.bit_index);
      FAULT_NO_RISE: return $sformatf("macro %0d address %0d bit %0d cannot rise", fault.macro, fault.address,
                                      fault.bit_index);
      FAULT_NO_FALL: return $sformatf("macro %0d address %0d bit %0d cannot fall", fault.macro, fault.address,
                                      fault.bit_index);
      FAULT_ALIAS: return $sformatf("macro %0d address %0d reaches the word of %0d", fault.macro, fault.address,
                                    fault.other);
      default: return $sformatf("macro %0d address %0d bits %0d and %0d bridged", fault.macro, fault.address,
                                fault.bit_index, fault.other);
    endcase
  endfunction

  function automatic void add_fault(int kind, int macro, int address, int bit_index, int other = 0);
    sram_fault_t fault = '{kind, macro, address, bit_index, other};
    faults.push_back(fault);
    $display("NOTE fault injected: %s", fault_text(fault));
  endfunction

  function automatic void clear_faults();
    faults.delete();
  endfunction

  function automatic void clear_counts();
    for (int m = 0; m < MACROS; m++) begin
      reads[m] = 0;
      writes[m] = 0;
      others[m] = 0;
      collisions[m] = 0;
      first_access[m] = -1.0;
      last_access[m] = -1.0;
    end
  endfunction

  // word that an access of address reaches
  function automatic int target_of(int macro, int address);
    foreach (faults[index])
      if (faults[index].kind == FAULT_ALIAS && faults[index].macro == macro && faults[index].address == address)
        return faults[index].other;
    return address;
  endfunction

  // word stored by a write over old, after the mask and the cell faults
  function automatic logic [31:0] stored_word(int macro, int target, logic [31:0] old, logic [31:0] data,
                                              logic [31:0] mask);
    logic [31:0] word = (old & ~mask) | (data & mask);
    foreach (faults[index]) begin
      sram_fault_t fault = faults[index];
      if (fault.macro != macro || fault.address != target)
        continue;
      case (fault.kind)
        FAULT_STUCK_0: word[fault.bit_index] = 1'b0;
        FAULT_STUCK_1: word[fault.bit_index] = 1'b1;
        FAULT_NO_RISE: if (!old[fault.bit_index]) word[fault.bit_index] = 1'b0;
        FAULT_NO_FALL: if (old[fault.bit_index]) word[fault.bit_index] = 1'b1;
        default: ;
      endcase
    end
    return word;
  endfunction

  // word that a read of a cell returns
  function automatic logic [31:0] read_word(int macro, int target, logic [31:0] stored);
    logic [31:0] word = stored;
    logic both;
    foreach (faults[index]) begin
      sram_fault_t fault = faults[index];
      if (fault.macro != macro || fault.address != target)
        continue;
      case (fault.kind)
        FAULT_STUCK_0: word[fault.bit_index] = 1'b0;
        FAULT_STUCK_1: word[fault.bit_index] = 1'b1;
        FAULT_BRIDGE: begin
          both = stored[fault.bit_index] & stored[fault.other];
          word[fault.bit_index] = both;
          word[fault.other] = both;
        end
        default: ;
      endcase
    end
    return word;
  endfunction

  // Macro m is 2 S + 1 for u_bank[S].bank.hi.macro and 2 S for .lo.macro.
  // Netlists may escape the name or flatten it with other separators, so
  // only the state number after u_bank and a lo or hi part are looked for.
  function automatic int macro_number(string path);
    string name = "";
    int position = -1;
    int state = -1;
    int half = -1;
    int found = 0;
    int start;
    string part;

    for (int index = 0; index < path.len(); index++)
      if (path[index] != "\\" && path[index] != " ")
        name = {name, path[index]};
    for (int index = 0; index + 6 <= name.len(); index++)
      if (name.substr(index, index + 5) == "u_bank")
        position = index + 6;
    if (position < 0)
      $fatal(1, "eme_sram_model: no u_bank in the instance path %s", path);
    while (position < name.len() && (name[position] < "0" || name[position] > "9"))
      position++;
    start = position;
    while (position < name.len() && name[position] >= "0" && name[position] <= "9")
      position++;
    if (position == start)
      $fatal(1, "eme_sram_model: no state number after u_bank in %s", path);
    state = name.substr(start, position - 1).atoi();

    // lo or hi as a whole part between separators
    start = position;
    for (int index = position; index <= name.len(); index++) begin
      if (index == name.len() || name[index] == "." || name[index] == "_" || name[index] == "/" ||
          name[index] == "[" || name[index] == "]") begin
        part = index > start ? name.substr(start, index - 1) : "";
        if (part == "lo" || part == "hi") begin
          half = part == "hi";
          found++;
        end
        start = index + 1;
      end
    end
    if (found != 1 || state < 0 || 2 * state + half >= MACROS)
      $fatal(1, "eme_sram_model: cannot tell the macro number from the instance path %s", path);
    return 2 * state + half;
  endfunction

  function automatic int register_macro(string path);
    int macro = macro_number(path);
    if (paths[macro] != "")
      $fatal(1, "eme_sram_model: %s and %s both give macro %0d", paths[macro], path, macro);
    paths[macro] = path;
    return macro;
  endfunction

  function automatic void count_access(int macro, bit read, bit write, bit other);
    if (read)
      reads[macro]++;
    if (write)
      writes[macro]++;
    if (other)
      others[macro]++;
    if (first_access[macro] < 0.0)
      first_access[macro] = $realtime;
    last_access[macro] = $realtime;
  endfunction

endpackage

module RM_IHPSG13_2P_1024x32_c2_bm_bist (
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
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [9:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [9:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  import eme_sram_fault_pkg::*;

  int macro = -1;

  // cells each port touched at the last edge, to find a read of a word that
  // the other port writes at the same edge
  real read_time [2];
  int read_cell [2];
  real write_time [2];
  int write_cell [2];

  // With the BIST enable high a port takes the BIST pins and its BIST clock.
  wire a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;

  initial begin
    read_time = '{-1.0, -1.0};
    write_time = '{-1.0, -1.0};
    macro = register_macro($sformatf("%m"));
  end

  // One port's operation at its edge. Writes land through a nonblocking
  // assignment, so a read at the same edge on the other port gets the old
  // word. A read of the word that the other port writes at the same edge
  // returns X, as the macro has no collision handling.
  task automatic operate(input int port, input logic enable, input logic write, input logic read,
                         input logic [9:0] address, input logic [31:0] data, input logic [31:0] mask,
                         input logic dly, input logic bist, output logic load, output logic [31:0] dout);
    int target;
    logic [31:0] word;

    load = 1'b0;
    dout = 'x;
    // An unknown enable, as before a four-state reset has acted, does nothing, as in the kit's
    // own model.
    if (enable !== 1'b1 || (write !== 1'b1 && read !== 1'b1))
      return;
    if (dly !== 1'b1)
      $error("eme_sram_model: macro %0d port %s operates with its DLY pin at %b", macro, port == 0 ? "A" : "B", dly);
    // An unknown address, as in a four-state scan shift of the netlist, reaches no word
    // that the model could name: the access is left out and a read returns X.
    if ($isunknown({write, read, address})) begin
      load = read === 1'b1;
      return;
    end
    target = target_of(macro, int'(address));
    count_access(macro, !bist && port == 0 && read && !write, !bist && port == 1 && write && !read,
                 bist || (port == 0 ? write : read));
    if (write) begin
      word = stored_word(macro, target, memory[macro][target], data, mask);
      memory[macro][target] <= word;
      write_time[port] = $realtime;
      write_cell[port] = target;
      if (read_time[1 - port] == $realtime && read_cell[1 - port] == target) begin
        collisions[macro]++;
        if (port == 1)
          A_DOUT <= 'x;
        else
          B_DOUT <= 'x;
      end
      load = read;
      dout = word;
    end else begin
      read_time[port] = $realtime;
      read_cell[port] = target;
      load = 1'b1;
      if (write_time[1 - port] == $realtime && write_cell[1 - port] == target)
        collisions[macro]++;
      else
        dout = read_word(macro, target, memory[macro][target]);
    end
  endtask

  always @(posedge a_clock) begin
    logic load;
    logic [31:0] word;
    if (A_BIST_EN)
      operate(0, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM, A_DLY, 1'b1, load, word);
    else
      operate(0, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM, A_DLY, 1'b0, load, word);
    if (load)
      A_DOUT <= word;
  end

  always @(posedge b_clock) begin
    logic load;
    logic [31:0] word;
    if (B_BIST_EN)
      operate(1, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM, B_DLY, 1'b1, load, word);
    else
      operate(1, B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_BM, B_DLY, 1'b0, load, word);
    if (load)
      B_DOUT <= word;
  end

endmodule
