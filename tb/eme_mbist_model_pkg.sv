// Reference model of the memory self-test (March C-, two backgrounds)
package eme_mbist_model_pkg;

  localparam int MACROS = 10;
  localparam int WORDS = 1024;

  // edges from s, the first edge of the test
  localparam int FIRST_OPERATION = 12;
  localparam int ELEMENT_CYCLES = 1025;
  localparam int TEST_CYCLES = 12_314;
  localparam int SELECT_EDGE = 11;

  // fault kinds, numbered as in the macro model
  localparam int STUCK_0 = 0;
  localparam int STUCK_1 = 1;
  localparam int NO_RISE = 2;
  localparam int NO_FALL = 3;
  localparam int ALIAS = 4;
  localparam int BRIDGE = 5;

  localparam logic [31:0] CHECKERBOARD = 32'h5555_5555;

  typedef struct {
    int kind;
    int macro;
    int address;
    int bit_index;
    int other;
  } fault_t;

  // Address of step i of an element. Background 0 visits the even
  // addresses up and then the odd ones, background 1 counts up.
  function automatic int step_address(int background, int step, bit down);
    int i = down ? WORDS - 1 - step : step;
    return background == 1 ? i : ((i & 511) << 1) | (i >> 9);
  endfunction

  class mbist_model;

    fault_t faults [$];
    logic [31:0] words [MACROS][WORDS];
    logic [31:0] start_words [MACROS][WORDS];

    // predictions
    bit [MACROS-1:0] fail;
    bit found;
    int first_macro;
    int first_address;
    int first_element;
    int first_background;
    int first_edge;
    int reads [MACROS];
    int writes [MACROS];
    int first_operation;
    int last_operation;

    function new();
      clear();
    endfunction

    function void clear();
      faults.delete();
      fail = '0;
      found = 0;
      first_macro = 0;
      first_address = 0;
      first_element = 0;
      first_background = 0;
      first_edge = -1;
      first_operation = -1;
      last_operation = -1;
      foreach (reads[m]) begin
        reads[m] = 0;
        writes[m] = 0;
      end
    endfunction

    function void add_fault(int kind, int macro, int address, int bit_index, int other);
      fault_t fault = '{kind, macro, address, bit_index, other};
      faults.push_back(fault);
    endfunction

    function void load(int macro, int address, logic [31:0] word);
      words[macro][address] = word;
      start_words[macro][address] = word;
    endfunction

    local function int reached(int macro, int address);
      foreach (faults[index])
        if (faults[index].kind == ALIAS && faults[index].macro == macro && faults[index].address == address)
          return faults[index].other;
      return address;
    endfunction

    local function logic [31:0] read_cell(int macro, int address);
      logic [31:0] word = words[macro][address];
      logic [31:0] seen = word;
      foreach (faults[index]) begin
        fault_t fault = faults[index];
        if (fault.macro != macro || fault.address != address)
          continue;
        if (fault.kind == STUCK_0)
          seen[fault.bit_index] = 1'b0;
        else if (fault.kind == STUCK_1)
          seen[fault.bit_index] = 1'b1;
        else if (fault.kind == BRIDGE) begin
          seen[fault.bit_index] = word[fault.bit_index] & word[fault.other];
          seen[fault.other] = word[fault.bit_index] & word[fault.other];
        end
      end
      return seen;
    endfunction

    local function void write_cell(int macro, int address, logic [31:0] data);
      logic [31:0] old = words[macro][address];
      logic [31:0] word = data;
      foreach (faults[index]) begin
        fault_t fault = faults[index];
        if (fault.macro != macro || fault.address != address)
          continue;
        case (fault.kind)
          STUCK_0: word[fault.bit_index] = 1'b0;
          STUCK_1: word[fault.bit_index] = 1'b1;
          NO_RISE: if (old[fault.bit_index] == 1'b0) word[fault.bit_index] = 1'b0;
          NO_FALL: if (old[fault.bit_index] == 1'b1) word[fault.bit_index] = 1'b1;
          default: ;
        endcase
      end
      words[macro][address] = word;
    endfunction

    local function void note_operation(int edge_offset);
      if (first_operation < 0)
        first_operation = edge_offset;
      last_operation = edge_offset;
    endfunction

    // The whole test on the loaded words. At each edge the read takes the
    // word as it was before the edge, and the write of the previous step
    // lands at the same edge.
    function void run();
      logic [31:0] background;
      logic [31:0] expected;
      logic [31:0] written;
      logic [31:0] seen;
      bit down;
      int edge_offset;
      int address;

      for (int b = 0; b < 2; b++) begin
        background = b == 1 ? CHECKERBOARD : 32'h0000_0000;
        for (int element = 0; element <= 5; element++) begin
          down = element == 3 || element == 4;
          expected = element == 2 || element == 4 ? ~background : background;
          written = element == 1 || element == 3 ? ~background : background;
          for (int step = 0; step <= WORDS; step++) begin
            edge_offset = FIRST_OPERATION + ELEMENT_CYCLES * (6 * b + element) + step;
            if (element >= 1 && step < WORDS) begin
              note_operation(edge_offset);
              for (int m = 0; m < MACROS; m++) begin
                address = step_address(b, step, down);
                seen = read_cell(m, reached(m, address));
                reads[m]++;
                if (seen !== expected) begin
                  fail[m] = 1'b1;
                  if (!found) begin
                    found = 1;
                    first_macro = m;
                    first_address = address;
                    first_element = element;
                    first_background = b;
                    first_edge = edge_offset;
                  end
                end
              end
            end
            if ((element == 0 && step < WORDS) || (element >= 1 && element <= 4 && step >= 1)) begin
              note_operation(edge_offset);
              address = step_address(b, element == 0 ? step : step - 1, down);
              for (int m = 0; m < MACROS; m++) begin
                write_cell(m, reached(m, address), written);
                writes[m]++;
              end
            end
          end
        end
      end
    endfunction

    // MBIST, MBIST_FAIL, MBIST_ADDRESS and MBIST_FIRST once the test is done
    function bit [15:0] register(int index);
      case (index)
        0: return {12'h000, 1'b0, fail != '0, 2'b10};
        1: return 16'(fail);
        2: return found ? 16'(first_address) : 16'h0000;
        default: return found ? {8'h00, 1'(first_background), 3'(first_element), 4'(first_macro)} : 16'h0000;
      endcase
    endfunction

    function string first_text();
      if (!found)
        return "no failure";
      return $sformatf("macro %0d address %0d element %0d background %0d (edge s + %0d)", first_macro,
                       first_address, first_element, first_background, first_edge);
    endfunction

  endclass

endpackage
