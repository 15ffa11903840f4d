// Behavioural model of the 64-word by 64-bit two-port register file macro, with faults set by the testbench

// Faults of the ten register files, set by the testbench at run time. Each instance finds its own
// entry from its instance path, so the testbench never names the design's hierarchy.
package dmu_regfile_fault_pkg;

  localparam int MACROS = 10;
  localparam int SLOTS = 4;
  localparam int WORDS = 64;
  localparam int BITS = 64;

  typedef enum int {
    FAULT_NONE,
    FAULT_STUCK_AT,
    FAULT_NO_RISE,
    FAULT_NO_FALL,
    FAULT_WRITE_DECODER,
    FAULT_READ_DECODER,
    FAULT_COUPLING,
    FAULT_SHORT
  } fault_kind_t;

  // Decoder faults reach the other word instead of the addressed one, or as well as it. A read
  // that reaches both returns their wired AND or wired OR.
  typedef enum int {
    DECODE_INSTEAD,
    DECODE_BOTH_AND,
    DECODE_BOTH_OR
  } decode_mode_t;

  // Coupling: a write that moves the aggressor's bit up, down or either way sets, clears or
  // inverts the same bit of the victim word
  typedef enum int {
    TRIGGER_RISE,
    TRIGGER_FALL,
    TRIGGER_EITHER
  } trigger_t;

  typedef enum int {
    EFFECT_INVERT,
    EFFECT_CLEAR,
    EFFECT_SET
  } effect_t;

  // word and bit_index place the fault (the aggressor of a coupling, the lower bit of a short);
  // other_word is the decoder's second word or the coupling's victim
  typedef struct {
    fault_kind_t  kind;
    int           word;
    int           bit_index;
    int           other_word;
    logic         value;
    decode_mode_t decode;
    trigger_t     trigger;
    effect_t      effect;
    bit           wired_or;
  } fault_t;

  // Set faults sit in the first fault_count slots. The counts start at zero without the
  // testbench's help, so a run that sets no fault needs no call here.
  fault_t faults [MACROS][SLOTS];
  int fault_count [MACROS] = '{default: 0};
  int instances [MACROS] = '{default: 0};
  int unplaced_instances = 0;
  int changes = 0;

  // Register file index from an instance path: 2 * lane for a lane's low file, plus one for its
  // high file. Netlists give the lane's instance as an escaped name, \g_lane[2].u_lane..., which
  // some simulators print with the backslash, so only the digits after g_lane and the last
  // instance name are read.
  function automatic int macro_index(string path);
    /* verilator no_inline_task */
    int lane;
    int start;
    int high;
    lane = -1;
    start = -1;
    for (int i = 0; i + 6 <= path.len(); i++) begin
      if (path.substr(i, i + 5) == "g_lane") begin
        start = i + 6;
      end
    end
    if (start < 0) begin
      return -1;
    end
    for (int i = start; i < path.len(); i++) begin
      if (path.getc(i) >= "0" && path.getc(i) <= "9") begin
        lane = (lane < 0 ? 0 : 10 * lane) + int'(path.getc(i) - "0");
      end else if (lane >= 0) begin
        break;
      end
    end
    high = -1;
    for (int i = start; i + 6 <= path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_high") begin
        high = 1;
      end
    end
    for (int i = start; i + 5 <= path.len(); i++) begin
      if (path.substr(i, i + 4) == "u_low") begin
        high = (high < 0) ? 0 : -1;
      end
    end
    if (lane < 0 || lane >= MACROS / 2 || high < 0) begin
      return -1;
    end
    return 2 * lane + high;
  endfunction

  function automatic void register_instance(string path);
    int index;
    index = macro_index(path);
    if (index < 0) begin
      unplaced_instances++;
    end else begin
      instances[index]++;
    end
  endfunction

  function automatic void clear_faults();
    for (int macro = 0; macro < MACROS; macro++) begin
      fault_count[macro] = 0;
    end
    changes++;
  endfunction

  // A fault the march must find: in range, two different words where it takes two, and a bit
  // with a neighbour above it for a short
  function automatic bit fault_valid(fault_t fault);
    /* verilator no_inline_task */
    bit two_words;
    two_words = fault.kind inside {FAULT_WRITE_DECODER, FAULT_READ_DECODER, FAULT_COUPLING};
    if (fault.kind == FAULT_NONE || fault.word < 0 || fault.word >= WORDS || fault.bit_index < 0
        || fault.bit_index >= BITS) begin
      return 1'b0;
    end
    if (two_words && (fault.other_word < 0 || fault.other_word >= WORDS || fault.other_word == fault.word)) begin
      return 1'b0;
    end
    return !(fault.kind == FAULT_SHORT && fault.bit_index == BITS - 1);
  endfunction

  // Returns 0 when the fault is not valid or every slot of the macro is taken
  function automatic bit add_fault(int macro, fault_t fault);
    if (macro < 0 || macro >= MACROS || !fault_valid(fault) || fault_count[macro] >= SLOTS) begin
      return 1'b0;
    end
    faults[macro][fault_count[macro]] = fault;
    fault_count[macro]++;
    changes++;
    return 1'b1;
  endfunction

  function automatic logic [MACROS-1:0] faulty_macros();
    logic [MACROS-1:0] macros;
    for (int macro = 0; macro < MACROS; macro++) begin
      macros[macro] = fault_count[macro] > 0;
    end
    return macros;
  endfunction

  function automatic string describe(fault_t fault);
    /* verilator no_inline_task */
    string reach;
    string trigger;
    string effect;
    reach = "as well";
    if (fault.decode == DECODE_INSTEAD) begin
      reach = "instead";
    end else if (fault.kind == FAULT_READ_DECODER) begin
      reach = (fault.decode == DECODE_BOTH_AND) ? "as well, wired AND" : "as well, wired OR";
    end
    case (fault.trigger)
      TRIGGER_RISE: trigger = "rise";
      TRIGGER_FALL: trigger = "fall";
      default: trigger = "change";
    endcase
    case (fault.effect)
      EFFECT_INVERT: effect = "inverts";
      EFFECT_CLEAR: effect = "clears";
      default: effect = "sets";
    endcase
    case (fault.kind)
      FAULT_STUCK_AT:
        return $sformatf("bit %0d of word %0d stuck at %b", fault.bit_index, fault.word, fault.value);
      FAULT_NO_RISE:
        return $sformatf("bit %0d of word %0d cannot rise", fault.bit_index, fault.word);
      FAULT_NO_FALL:
        return $sformatf("bit %0d of word %0d cannot fall", fault.bit_index, fault.word);
      FAULT_WRITE_DECODER:
        return $sformatf("writes of word %0d reach word %0d %s", fault.word, fault.other_word, reach);
      FAULT_READ_DECODER:
        return $sformatf("reads of word %0d reach word %0d %s", fault.word, fault.other_word, reach);
      FAULT_COUPLING:
        return $sformatf("a %s of bit %0d of word %0d %s it in word %0d", trigger, fault.bit_index, fault.word,
                         effect, fault.other_word);
      FAULT_SHORT:
        return $sformatf("bits %0d and %0d of word %0d shorted, wired %s", fault.bit_index, fault.bit_index + 1,
                         fault.word, fault.wired_or ? "OR " : "AND");
      default:
        return "no fault";
    endcase
  endfunction

endpackage

module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [63:0] wdata_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  import dmu_regfile_fault_pkg::*;

  logic [63:0] memory [64];
  int index = -1;

  initial begin
    index = macro_index($sformatf("%m"));
    register_instance($sformatf("%m"));
  end

  // Word as the read port returns it
  function automatic logic [63:0] read_word(logic [5:0] address);
    logic [63:0] word;
    fault_t fault;
    word = memory[address];
    for (int slot = 0; slot < fault_count[index]; slot++) begin
      fault = faults[index][slot];
      if (fault.kind == FAULT_READ_DECODER && address == 6'(fault.word)) begin
        case (fault.decode)
          DECODE_INSTEAD: word = memory[fault.other_word];
          DECODE_BOTH_AND: word &= memory[fault.other_word];
          default: word |= memory[fault.other_word];
        endcase
      end
    end
    for (int slot = 0; slot < fault_count[index]; slot++) begin
      fault = faults[index][slot];
      if (fault.kind == FAULT_STUCK_AT && address == 6'(fault.word)) begin
        word[fault.bit_index] = fault.value;
      end
    end
    return word;
  endfunction

  // Read port, data holds while ren_in is low
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (index >= 0 && fault_count[index] > 0) begin
        rdata_out <= read_word(raddr_in);
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  // Write port, masked by bit
  // A faulty macro works out every word that the write changes, and then loads them at the edge
  // like the plain write.
  always_ff @(posedge wclk) begin : write_port
    logic [63:0] next_memory [64];
    logic [63:0] written;
    logic [63:0] rising;
    logic [63:0] falling;
    logic [63:0] moved;
    logic        reaches_word;
    fault_t      write_fault;

    if (wen_in) begin
      if (index >= 0 && fault_count[index] > 0) begin
        next_memory = memory;
        written = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

        // Cell faults of the addressed word
        for (int slot = 0; slot < fault_count[index]; slot++) begin
          write_fault = faults[index][slot];
          if (waddr_in == 6'(write_fault.word)) begin
            case (write_fault.kind)
              FAULT_NO_RISE: begin
                if (!memory[waddr_in][write_fault.bit_index]) begin
                  written[write_fault.bit_index] = 1'b0;
                end
              end
              FAULT_NO_FALL: begin
                if (memory[waddr_in][write_fault.bit_index]) begin
                  written[write_fault.bit_index] = 1'b1;
                end
              end
              FAULT_SHORT: begin
                if (write_fault.wired_or) begin
                  written[write_fault.bit_index +: 2] = {2{|written[write_fault.bit_index +: 2]}};
                end else begin
                  written[write_fault.bit_index +: 2] = {2{&written[write_fault.bit_index +: 2]}};
                end
              end
              default: ;
            endcase
          end
        end

        // Decoder: the other word takes the write instead of or as well as the addressed one
        reaches_word = 1'b1;
        for (int slot = 0; slot < fault_count[index]; slot++) begin
          write_fault = faults[index][slot];
          if (write_fault.kind == FAULT_WRITE_DECODER && waddr_in == 6'(write_fault.word)) begin
            next_memory[write_fault.other_word] = written;
            if (write_fault.decode == DECODE_INSTEAD) begin
              reaches_word = 1'b0;
            end
          end
        end
        if (reaches_word) begin
          next_memory[waddr_in] = written;
        end

        // Coupling: transitions written into the aggressor disturb the victim
        rising = ~memory[waddr_in] & next_memory[waddr_in];
        falling = memory[waddr_in] & ~next_memory[waddr_in];
        for (int slot = 0; slot < fault_count[index]; slot++) begin
          write_fault = faults[index][slot];
          if (write_fault.kind == FAULT_COUPLING && waddr_in == 6'(write_fault.word)) begin
            moved = (write_fault.trigger == TRIGGER_RISE) ? rising :
                    (write_fault.trigger == TRIGGER_FALL) ? falling : (rising | falling);
            if (moved[write_fault.bit_index]) begin
              case (write_fault.effect)
                EFFECT_INVERT: next_memory[write_fault.other_word][write_fault.bit_index] =
                                 !next_memory[write_fault.other_word][write_fault.bit_index];
                EFFECT_CLEAR: next_memory[write_fault.other_word][write_fault.bit_index] = 1'b0;
                default: next_memory[write_fault.other_word][write_fault.bit_index] = 1'b1;
              endcase
            end
          end
        end

        for (int word = 0; word < 64; word++) begin
          if (next_memory[word] !== memory[word]) begin
            memory[word] <= next_memory[word];
          end
        end
      end else begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
    end
  end

endmodule
