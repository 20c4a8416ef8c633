`timescale 1ns/1fs
package hds_tb_pkg;

  // LINK SYMBOLS
  localparam logic [31:0] SYMBOL_IDLE  = 32'h7C7C_7C7C;
  localparam logic [31:0] SYMBOL_SKIP  = 32'h1C1C_1C1C;
  localparam logic [31:0] SYMBOL_ALIGN = 32'hF7F7_F7F7;

  typedef enum logic [2:0] {
    SLOT_IDLE,
    SLOT_SKIP,
    SLOT_ALIGN,
    SLOT_DATA,
    SLOT_GAP,           // rx_valid low on every lane
    SLOT_BROKEN_ALIGN,  // ALIGN on lane 0 alone
    SLOT_JUNK           // a control word of no known pattern on every lane, taken as IDLE
  } slot_kind_e;

  typedef struct packed {
    slot_kind_e   kind;
    logic [127:0] word;
  } slot_t;

  // PACKET TYPES
  localparam logic [3:0] PKT_DMA_WR = 4'h1;
  localparam logic [3:0] PKT_DMA_RD = 4'h2;
  localparam logic [3:0] PKT_CFG_WR = 4'h3;
  localparam logic [3:0] PKT_CFG_RD = 4'h4;
  localparam logic [3:0] PKT_CPL    = 4'h5;
  localparam logic [3:0] PKT_CPL_D  = 4'h6;
  localparam logic [3:0] PKT_PIO_WR = 4'h7;
  localparam logic [3:0] PKT_PIO_RD = 4'h8;
  localparam logic [3:0] PKT_CREDIT = 4'h9;

  // COMPLETION STATUS
  localparam logic [3:0] CPL_OK        = 4'd0;
  localparam logic [3:0] CPL_UNMAPPED  = 4'd1;
  localparam logic [3:0] CPL_POISONED  = 4'd2;
  localparam logic [3:0] CPL_LINK_DOWN = 4'd3;

  typedef struct packed {
    logic [3:0]  ptype;
    logic [7:0]  tag;
    logic [5:0]  length;
    logic [15:0] first_be;
    logic [15:0] last_be;
    logic [3:0]  status;
    logic        poison;
    logic [7:0]  poison_half;
    logic        last;
    logic [63:0] address;
  } header_t;

  // FABRIC AND MEMORY CODES
  localparam logic [1:0] FAB_FILL   = 2'd0;
  localparam logic [1:0] FAB_VICTIM = 2'd1;
  localparam logic [1:0] FAB_PIO_RD = 2'd2;
  localparam logic [1:0] FAB_PIO_WR = 2'd3;

  localparam logic [1:0] RSP_OK      = 2'd0;
  localparam logic [1:0] RSP_ERROR   = 2'd1;
  localparam logic [1:0] RSP_PIO_DONE = 2'd2;

  localparam logic SNOOP_FLUSH = 1'b0;
  localparam logic SNOOP_PROBE = 1'b1;
  localparam logic SNOOP_MISS      = 1'b0;
  localparam logic SNOOP_HIT_DIRTY = 1'b1;

  // CPU LINES
  typedef enum logic [1:0] {LINE_INVALID, LINE_CLEAN, LINE_DIRTY} cpu_state_e;

  typedef struct packed {
    cpu_state_e   state;
    logic [511:0] data;
    logic [63:0]  check;
  } cpu_line_t;

  // SIZES
  localparam int WRITE_SLOTS    = 32;
  localparam int REQUEST_QUEUE  = 8;
  localparam int VICTIM_SLOTS   = 32;
  localparam int FILL_CREDITS   = 8;
  localparam int PIO_RD_CREDITS = 8;
  localparam int PIO_WR_CREDITS = 64;
  localparam int PIO_READ_SPACE = 8;     // words the slice keeps for PIO read completions

  function automatic int payload_words(header_t header);
    case (header.ptype)
      PKT_DMA_WR, PKT_CFG_WR, PKT_CPL_D, PKT_PIO_WR: return int'(header.length);
      default: return 0;
    endcase
  endfunction

  function automatic string type_name(logic [3:0] ptype);
    case (ptype)
      PKT_DMA_WR: return "DMA_WR";
      PKT_DMA_RD: return "DMA_RD";
      PKT_CFG_WR: return "CFG_WR";
      PKT_CFG_RD: return "CFG_RD";
      PKT_CPL:    return "CPL";
      PKT_CPL_D:  return "CPL_D";
      PKT_PIO_WR: return "PIO_WR";
      PKT_PIO_RD: return "PIO_RD";
      PKT_CREDIT: return "CREDIT";
      default:    return $sformatf("type%0h", ptype);
    endcase
  endfunction

  class packet;
    header_t      header;
    logic [127:0] payload[$];
    longint       cycle;
    longint       start_cycle;   // core cycle of the header on the lanes

    function string describe();
      return $sformatf("%s tag %02h len %0d addr %h status %0d last %0d poison %b/%02h",
                       type_name(header.ptype), header.tag, header.length, header.address,
                       header.status, header.last, header.poison, header.poison_half);
    endfunction
  endclass

  // Lines that a DMA write or read touches, from its 16-byte aligned address and length in words.
  function automatic int lines_touched(logic [63:0] address, int words);
    longint first_line;
    longint last_line;
    first_line = longint'(address >> 6);
    last_line  = longint'((address + 64'(16 * words) - 1) >> 6);
    return int'(last_line - first_line + 1);
  endfunction

  // ERRORS AND PROGRESS
  int     errors = 0;
  longint core_cycle = 0;
  longint progress_cycle = 0;      // last core cycle in which any transfer completed

  int     error_kinds[string];

  // Print every kind of error, but only the first three of each.
  function automatic void fail(string text);
    string kind;
    errors++;
    kind = text.substr(0, (text.len() < 20 ? text.len() : 20) - 1);
    if (!error_kinds.exists(kind))
      error_kinds[kind] = 0;
    error_kinds[kind]++;
    if (error_kinds[kind] <= 3)
      $display("%0.3f ns: ERROR %s", $realtime, text);
  endfunction

  function automatic void check(bit condition, string text);
    if (!condition)
      fail(text);
  endfunction

  bit     trace = 1'b0;

  function automatic void note(string text);
    if (trace)
      $display("%0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void progress();
    progress_cycle = core_cycle;
  endfunction

  // ECC
  // Each check bit is the parity of the data bits in its mask, then XOR a constant. Both come from
  // the reference model's table, so the bench and the RTL use one H matrix. The poison mark comes
  // from the generated package that the RTL reads.
  logic [63:0] ecc_mask[8];
  logic [7:0]  ecc_constant = 8'h00;
  localparam logic [7:0] POISON_PATTERN = hds_ecc_pkg::ECC_POISON;

  function automatic logic [7:0] ecc_of(logic [63:0] data);
    logic [7:0] check_bits;
    for (int i = 0; i < 8; i++)
      check_bits[i] = ^(data & ecc_mask[i]);
    return check_bits ^ ecc_constant;
  endfunction

  function automatic logic [15:0] ecc_of_128(logic [127:0] data);
    return {ecc_of(data[127:64]), ecc_of(data[63:0])};
  endfunction

  function automatic logic [31:0] ecc_of_256(logic [255:0] data);
    return {ecc_of(data[255:192]), ecc_of(data[191:128]), ecc_of(data[127:64]), ecc_of(data[63:0])};
  endfunction

  // Data as the slice passes it on: single errors corrected, other words as received.
  function automatic logic [63:0] corrected_word(logic [63:0] data, logic [7:0] check_bits);
    logic [7:0] syndrome;
    logic [7:0] column;
    syndrome = ecc_of(data) ^ check_bits;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      for (int row = 0; row < 8; row++)
        column[row] = ecc_mask[row][bit_index];
      if (syndrome != 8'h00 && column == syndrome)
        data[bit_index] = ~data[bit_index];
    end
    return data;
  endfunction

  function automatic logic [511:0] corrected_line(logic [511:0] data, logic [63:0] check_bits);
    for (int word = 0; word < 8; word++)
      data[64*word +: 64] = corrected_word(data[64*word +: 64], check_bits[8*word +: 8]);
    return data;
  endfunction

  function automatic logic [63:0] ecc_of_line(logic [511:0] data);
    return {ecc_of_256(data[511:256]), ecc_of_256(data[255:0])};
  endfunction

  // A line as the slice holds it after the check of a read: single errors corrected, and every
  // other word poisoned with its data as received. The 16 positions at which a poisoned word
  // with one further error is miscorrected come out corrected here as in the RTL.
  function automatic void held_line(input logic [511:0] data, input logic [63:0] check_bits,
                                    output logic [511:0] held, output logic [7:0] poison);
    logic [7:0] syndrome;
    held = corrected_line(data, check_bits);
    for (int word = 0; word < 8; word++) begin
      syndrome = ecc_of(data[64*word +: 64]) ^ check_bits[8*word +: 8];
      poison[word] = syndrome != 8'h00 && held[64*word +: 64] == data[64*word +: 64] && $countones(syndrome) != 1;
    end
  endfunction

  // Check bits that the slice sends with held data, the poison mark on poisoned words.
  function automatic logic [63:0] marked_ecc_of_line(logic [511:0] data, logic [7:0] poison);
    logic [63:0] check_bits;
    check_bits = ecc_of_line(data);
    for (int word = 0; word < 8; word++)
      if (poison[word])
        check_bits[8*word +: 8] ^= POISON_PATTERN;
    return check_bits;
  endfunction

  // LINK STREAM
  // The partner writes slots ahead of the lanes. Lane N sends slot (count - epoch - skew) on
  // its own clock, so every lane carries the same slot sequence, late by its own skew.
  localparam int RING_SIZE = 128;
  slot_t  ring[RING_SIZE];
  longint ring_produced = 0;
  longint lane_slot[4];
  longint lane_epoch[4];
  int     lane_skew[4];
  bit     lane_restart[4];
  bit     stream_running = 0;

  function automatic slot_t ring_read(longint slot, int lane);
    if (slot >= ring_produced || slot + RING_SIZE <= ring_produced) begin
      fail($sformatf("lane %0d: slot %0d outside the stream ring (produced %0d)", lane, slot, ring_produced));
      return '{kind: SLOT_IDLE, word: '0};
    end
    return ring[int'(slot % RING_SIZE)];
  endfunction

  function automatic void ring_write(slot_t value);
    ring[int'(ring_produced % RING_SIZE)] = value;
    ring_produced++;
  endfunction

  function automatic longint lane_slot_max();
    longint highest;
    highest = lane_slot[0];
    for (int lane = 1; lane < 4; lane++)
      if (lane_slot[lane] > highest)
        highest = lane_slot[lane];
    return highest;
  endfunction

  // Restart every lane at its next edge, for example after link training.
  function automatic void stream_restart();
    ring_produced = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_restart[lane] = 1'b1;
      lane_slot[lane] = -1;
    end
    stream_running = 1'b1;
  endfunction

  // PACKETS SEEN ON TX
  packet tx_packets[$];

  // TEST RECORDS
  // One record is {op, line, arg, data, check}, written by the reference model.
  typedef logic [751:0] record_t;

  localparam logic [7:0] OP_END           = 8'h00;
  localparam logic [7:0] OP_MEMORY        = 8'h01;
  localparam logic [7:0] OP_CPU           = 8'h02;
  localparam logic [7:0] OP_SEND          = 8'h10;
  localparam logic [7:0] OP_SEND_MORE     = 8'h11;
  localparam logic [7:0] OP_EXPECT_WRITE  = 8'h20;
  localparam logic [7:0] OP_EXPECT_SNOOP  = 8'h21;
  localparam logic [7:0] OP_EXPECT_CPL    = 8'h22;
  localparam logic [7:0] OP_EXPECT_CONFIG = 8'h23;
  localparam logic [7:0] OP_FILL          = 8'h30;
  localparam logic [7:0] OP_VICTIM        = 8'h31;
  localparam logic [7:0] OP_STORE         = 8'h32;
  localparam logic [7:0] OP_PIO_WR        = 8'h33;
  localparam logic [7:0] OP_PIO_RD        = 8'h34;
  localparam logic [7:0] OP_EXPECT_PIO    = 8'h35;
  localparam logic [7:0] OP_BARRIER       = 8'h40;
  localparam logic [7:0] OP_HOLD_WRITES   = 8'h41;
  localparam logic [7:0] OP_RELEASE_WRITES = 8'h42;
  localparam logic [7:0] OP_MEASURE_READS = 8'h43;
  localparam logic [7:0] OP_MEASURE_LINK  = 8'h44;
  localparam logic [7:0] OP_MEASURE_PIO   = 8'h45;
  localparam logic [7:0] OP_WAIT          = 8'h46;
  localparam logic [7:0] OP_PARTNER_CREDITS = 8'h47;
  localparam logic [7:0] OP_RESET         = 8'h48;
  localparam logic [7:0] OP_WAIT_PIO_READ = 8'h49;
  localparam logic [7:0] OP_AWAIT         = 8'h4A;
  localparam logic [7:0] OP_SNOOP_DELAY   = 8'h4B;
  localparam logic [7:0] OP_HOLD_MEMORY   = 8'h4C;
  localparam logic [7:0] OP_EXPECT_INIT   = 8'h4D;
  localparam logic [7:0] OP_GRANT         = 8'h4E;
  localparam logic [7:0] OP_AWAIT_SNOOP   = 8'h4F;
  localparam logic [7:0] OP_FILL_FIRST    = 8'h50;
  localparam logic [7:0] OP_MEMORY_LATENCY = 8'h51;
  localparam logic [7:0] OP_ANSWER_GAP    = 8'h52;
  localparam logic [7:0] OP_PIO_GATE      = 8'h53;
  localparam logic [7:0] OP_HOLD_CREDITS  = 8'h54;
  localparam logic [7:0] OP_REPEAT        = 8'h55;   // the records up to the next barrier, played arg times

  // Bit 7 of op marks an expectation that a reset in its phase may cancel.
  function automatic logic [7:0]   record_op(record_t r);    return {1'b0, r[750:744]}; endfunction
  function automatic bit           record_optional(record_t r); return r[751]; endfunction
  function automatic logic [39:0]  record_line(record_t r);  return r[743:704]; endfunction
  function automatic logic [127:0] record_arg(record_t r);   return r[703:576]; endfunction
  function automatic logic [511:0] record_data(record_t r);  return r[575:64];  endfunction
  function automatic logic [63:0]  record_check(record_t r); return r[63:0];    endfunction

  function automatic record_t make_record(logic [7:0] op, logic [39:0] line, logic [127:0] arg,
                                          logic [511:0] data, logic [63:0] check_bits);
    return {op, line, arg, data, check_bits};
  endfunction

  // MEMORY LINES
  typedef struct packed {
    logic [511:0] data;
    logic [63:0]  check;
    bit           present;
  } line_version_t;

  // EXPECTED MEMORY WRITES AND SNOOPS, PER LINE
  typedef struct packed {
    logic [511:0] data;
    logic [63:0]  check;
    bit           optional;
  } line_write_t;

  class line_expect;
    line_write_t writes[$];
    bit          snoops[$];
    bit          snoop_optional[$];
  endclass

  line_expect line_expects[logic [39:0]];

  function automatic line_expect expect_of(logic [39:0] line);
    if (!line_expects.exists(line))
      line_expects[line] = new();
    return line_expects[line];
  endfunction

  // EXPECTED COMPLETIONS ON TX
  class completion_expect;
    header_t      header;
    logic [127:0] payload[$];
    logic [39:0]  line;          // physical line of a DMA read completion
    bit           optional;
    longint       accept_cycle = -1;   // core cycle in which fab_req took the PIO request
  endclass

  completion_expect expect_dma[$];
  completion_expect expect_config[$];
  completion_expect expect_pio[$];

  // Dropped once a link-down has removed them.
  function automatic int pending_required(ref completion_expect queue[$]);
    int count = 0;
    foreach (queue[i])
      if (!queue[i].optional)
        count++;
    return count;
  endfunction

  function automatic bit is_expectation(record_t r);
    return record_op(r) inside {OP_EXPECT_WRITE, OP_EXPECT_SNOOP, OP_EXPECT_CPL, OP_EXPECT_CONFIG, OP_EXPECT_PIO};
  endfunction

  function automatic completion_expect completion_of(record_t r);
    completion_expect made;
    header_t header;
    made = new();
    header = header_t'(record_arg(r));
    made.header = header;
    made.line = record_line(r);
    made.optional = record_optional(r);
    for (int word = 0; word < payload_words(header) && word < 4; word++)
      made.payload.push_back(record_data(r)[128*word +: 128]);
    return made;
  endfunction

  // Expectations enter when their stimulus is issued, so a link-down loosens only those pending.
  function automatic void register_expectation(record_t r, logic [5:0] fabric_tag);
    line_expect entry;
    completion_expect made;
    case (record_op(r))
      OP_EXPECT_WRITE: begin
        entry = expect_of(record_line(r));
        entry.writes.push_back('{data: record_data(r), check: record_check(r), optional: record_optional(r)});
      end
      OP_EXPECT_SNOOP: begin
        entry = expect_of(record_line(r));
        entry.snoops.push_back(record_arg(r)[0]);
        entry.snoop_optional.push_back(record_optional(r));
      end
      OP_EXPECT_CPL: expect_dma.push_back(completion_of(r));
      OP_EXPECT_CONFIG: expect_config.push_back(completion_of(r));
      OP_EXPECT_PIO: begin
        made = completion_of(r);
        if (made.header.ptype == PKT_PIO_RD)
          made.header.tag = {2'b00, fabric_tag};
        expect_pio.push_back(made);
      end
      default: fail($sformatf("bench: record %h is no expectation", record_op(r)));
    endcase
  endfunction

  // PROGRAMS
  record_t link_program[$];
  record_t fabric_program[$];
  int      barrier_link = 0;       // barriers that each side has reached
  int      barrier_fabric = 0;
  int      barrier_passed = 0;

  // FIGURES
  real     figure_memory_drain = 0.0;
  real     figure_memory_read = 0.0;
  real     figure_link = 0.0;
  real     figure_pio = 0.0;
  int      figure_pio_lines = 0;
  real     figure_pio_cut_through = 0.0;

  // Core cycles a line over a run of lines, from the event of the first line to that of the last.
  class line_meter;
    int     lines = 0;
    int     seen = 0;
    longint first = 0;
    real    cycles = 0.0;                 // core cycles a line, once every line is seen

    function void start(int count);
      lines = count;
      seen = 0;
    endfunction

    function bit armed();
      return seen < lines;
    endfunction

    function void point(longint cycle);
      if (!armed())
        return;
      if (seen == 0)
        first = cycle;
      seen++;
      if (seen == lines && lines > 1)
        cycles = real'(cycle - first) / real'(lines - 1);
    endfunction
  endclass

  // SHARED EVENTS BETWEEN THE MODELS
  int      flushes_answered = 0;
  longint  pio_write_accept_cycle[$];   // core cycle of each PIO_WR accepted on fab_req
  longint  probe_answer_cycle[logic [39:0]][$];
  int      measure_pio_lines = 0;
  bit      measure_cut_through = 1'b0;   // the measured PIO stream arrives at the link rate
  bit      loose = 1'b0;                // expectations after this point may be cut by a reset
  int      link_downs = 0;

  // PIO reads sent on the link, with the core cycle in which their response left fab_rsp
  typedef struct {
    logic [7:0] tag;
    int         words;
    longint     freed;                  // -1 while the response has not left
  } read_space_t;
  read_space_t pio_read_space[$];

endpackage
