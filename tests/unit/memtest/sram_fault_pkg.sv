`timescale 1ns / 1ps
package sram_fault_pkg;

  localparam int WORDS = 256;
  localparam int MACROS = 5;

  typedef enum int {
    NO_FAULT,
    STUCK_AT_0,
    STUCK_AT_1,
    TRANSITION_UP,      // the cell can't go from 0 to 1
    TRANSITION_DOWN,    // the cell can't go from 1 to 0
    ALIAS_WRITE,        // a write to the source address also writes the victim address
    ALIAS_DECODE,       // the victim address selects the word of the source address
    COUPLING_INVERT,    // a transition of the source bit inverts the victim bit
    COUPLING_FORCE,     // a transition of the source bit forces the victim bit to a value
    MASK_DEAD,          // the write mask bit never enables its bit
    MASK_STUCK          // the write mask bit always enables its bit
  } fault_kind_t;

  typedef struct {
    fault_kind_t kind;
    int          victim_address;
    int          victim_bit;      // also the mask bit of the mask faults
    int          source_address;
    int          source_bit;
    bit          rising;          // coupling: source transition from 0 to 1, else from 1 to 0
    bit          value;           // coupling: forced value
  } fault_t;

  // Operations seen at the macro pins while BIST_EN selects the test pins
  typedef struct {
    realtime     time_ns;
    bit          port_b;
    bit          write;
    bit          read;
    int          address;
    logic [31:0] data;
    logic [31:0] mask;
  } operation_t;

  function automatic fault_t no_fault();
    fault_t fault;
    fault.kind = NO_FAULT;
    fault.victim_address = 0;
    fault.victim_bit = 0;
    fault.source_address = 0;
    fault.source_bit = 0;
    fault.rising = 1'b0;
    fault.value = 1'b0;
    return fault;
  endfunction

  function automatic string describe(input fault_t fault);
    case (fault.kind)
      NO_FAULT:        return "no fault";
      STUCK_AT_0:      return $sformatf("stuck-at 0 at %02h bit %0d", fault.victim_address, fault.victim_bit);
      STUCK_AT_1:      return $sformatf("stuck-at 1 at %02h bit %0d", fault.victim_address, fault.victim_bit);
      TRANSITION_UP:   return $sformatf("no 0-to-1 transition at %02h bit %0d", fault.victim_address,
                                        fault.victim_bit);
      TRANSITION_DOWN: return $sformatf("no 1-to-0 transition at %02h bit %0d", fault.victim_address,
                                        fault.victim_bit);
      ALIAS_WRITE:     return $sformatf("a write to %02h also writes %02h", fault.source_address,
                                        fault.victim_address);
      ALIAS_DECODE:    return $sformatf("address %02h selects the word of %02h", fault.victim_address,
                                        fault.source_address);
      COUPLING_INVERT: return $sformatf("%s at %02h bit %0d inverts %02h bit %0d", fault.rising ? "rise" : "fall",
                                        fault.source_address, fault.source_bit, fault.victim_address,
                                        fault.victim_bit);
      COUPLING_FORCE:  return $sformatf("%s at %02h bit %0d forces %02h bit %0d to %0d", fault.rising ? "rise" : "fall",
                                        fault.source_address, fault.source_bit, fault.victim_address,
                                        fault.victim_bit, fault.value);
      MASK_DEAD:       return $sformatf("write mask bit %0d never enabled", fault.victim_bit);
      MASK_STUCK:      return $sformatf("write mask bit %0d always enabled", fault.victim_bit);
      default:         return "unknown fault";
    endcase
  endfunction

  // FAULTY ARRAY
  // The macro models and the bench's March reference both access the cells through this class, so a
  // fault behaves the same in both.
  class sram_array;
    logic [31:0] cells [WORDS];
    fault_t      fault;
    operation_t  operations [$];
    realtime     port_a_selects [$];   // first edge at which BIST_EN is seen high
    realtime     port_a_releases [$];  // first edge at which BIST_EN is seen low again
    realtime     port_b_selects [$];
    realtime     port_b_releases [$];
    sram_array   snapshot;           // copy taken when BIST_EN rises
    int          snapshots = 0;

    // Cells start from a fixed pattern, not X, so a fault whose detection depends on the old content
    // gives the same first failing read in every simulator.
    function new(input int macro = 0);
      logic [31:0] state;
      state = 32'h9E37_79B9 ^ (macro * 32'h0101_0101) ^ 32'h1;
      for (int address = 0; address < WORDS; address++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        cells[address] = state;
      end
      fault = no_fault();
    endfunction

    function void record(input realtime time_ns, input bit port_b, input bit write, input bit read,
                         input int address, input logic [31:0] data, input logic [31:0] mask);
      operation_t operation;
      operation.time_ns = time_ns;
      operation.port_b = port_b;
      operation.write = write;
      operation.read = read;
      operation.address = address;
      operation.data = data;
      operation.mask = mask;
      operations.push_back(operation);
    endfunction

    function void clear_record();
      operations.delete();
      port_a_selects.delete();
      port_a_releases.delete();
      port_b_selects.delete();
      port_b_releases.delete();
      snapshots = 0;
      snapshot = null;
    endfunction

    function sram_array copy();
      sram_array other = new();
      other.cells = cells;
      other.fault = fault;
      return other;
    endfunction

    function int word_of(input int address);
      if (fault.kind == ALIAS_DECODE && address == fault.victim_address)
        return fault.source_address;
      return address;
    endfunction

    function logic [31:0] read(input int address);
      int word = word_of(address);
      logic [31:0] data = cells[word];
      if (word == fault.victim_address && fault.kind == STUCK_AT_0)
        data[fault.victim_bit] = 1'b0;
      if (word == fault.victim_address && fault.kind == STUCK_AT_1)
        data[fault.victim_bit] = 1'b1;
      return data;
    endfunction

    // The mask faults sit on the port that writes in the test (port A).
    function void write(input int address, input logic [31:0] data, input logic [31:0] mask,
                        input bit mask_port);
      logic [31:0] enable = mask;
      if (mask_port && fault.kind == MASK_DEAD)
        enable[fault.victim_bit] = 1'b0;
      if (mask_port && fault.kind == MASK_STUCK)
        enable[fault.victim_bit] = 1'b1;
      store(word_of(address), data, enable);
      if (fault.kind == ALIAS_WRITE && address == fault.source_address)
        store(fault.victim_address, data, enable);
    endfunction

    local function void store(input int word, input logic [31:0] data, input logic [31:0] enable);
      logic [31:0] old_value = cells[word];
      logic [31:0] new_value = (old_value & ~enable) | (data & enable);
      int b = fault.victim_bit;

      if (word == fault.victim_address) begin
        if (fault.kind == TRANSITION_UP && old_value[b] === 1'b0 && new_value[b] === 1'b1)
          new_value[b] = 1'b0;
        if (fault.kind == TRANSITION_DOWN && old_value[b] === 1'b1 && new_value[b] === 1'b0)
          new_value[b] = 1'b1;
        if (fault.kind == STUCK_AT_0)
          new_value[b] = 1'b0;
        if (fault.kind == STUCK_AT_1)
          new_value[b] = 1'b1;
      end
      cells[word] = new_value;

      if ((fault.kind == COUPLING_INVERT || fault.kind == COUPLING_FORCE) && word == fault.source_address
          && old_value[fault.source_bit] === !fault.rising && new_value[fault.source_bit] === fault.rising) begin
        if (fault.kind == COUPLING_INVERT)
          cells[fault.victim_address][b] = ~cells[fault.victim_address][b];
        else
          cells[fault.victim_address][b] = fault.value;
      end
    endfunction
  endclass

  // REGISTRY
  // Each model finds its macro number from its own instance path.
  sram_array arrays [MACROS];

  // Set by the bench: rule_checks once the first reset has reached every register, scan_window while
  // scan_en is 1
  bit rule_checks = 1'b0;
  bit scan_window = 1'b0;
  int scan_violations = 0;
  int scan_functional_enables = 0;
  int protocol_violations = 0;

  function automatic int macro_of(input string path);
    string names [MACROS] = '{"u_frame_ram", "u_spectrum_ram0", "u_spectrum_ram1", "u_overlap_ram", "u_delay_ram"};
    for (int macro = 0; macro < MACROS; macro++)
      for (int position = 0; position + names[macro].len() <= path.len(); position++)
        if (path.substr(position, position + names[macro].len() - 1) == names[macro])
          return macro;
    return -1;
  endfunction

  function automatic sram_array attach(input string path);
    int macro = macro_of(path);
    sram_array array;
    if (macro < 0) begin
      $display("ERROR SRAM model %s is not one of the five macros", path);
      protocol_violations++;
      array = new();
      return array;
    end
    array = new(macro);
    arrays[macro] = array;
    return array;
  endfunction

endpackage
