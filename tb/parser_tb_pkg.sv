// Constants and record layouts of the header parser testbench
`timescale 1ns/1ps
package parser_tb_pkg;

  // Ring control field
  localparam logic [1:0] CTL_IDLE = 2'd0;
  localparam logic [1:0] CTL_HEADER = 2'd1;
  localparam logic [1:0] CTL_DATA = 2'd2;
  localparam logic [1:0] CTL_RESERVED = 2'd3;

  // Ring operations and status
  localparam int OP_NONE = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_FETCH = 3;

  localparam int STATUS_NONE = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_BUSY = 2;
  localparam int STATUS_RESET = 3;
  localparam int STATUS_RESTART = 4;
  localparam int STATUS_BAD = 5;

  // Status expectations that are not a single code. EXPECT_CORE takes the
  // outcome from the rst_n history at the edge the header reaches its node.
  localparam int EXPECT_ANY = -1;
  localparam int EXPECT_CORE = -2;

  // Command states
  localparam int COMMAND_SENT = 0;
  localparam int COMMAND_ANSWERED = 1;
  localparam int COMMAND_DROPPED = 2;
  localparam int COMMAND_LOST = 3;

  // Register map
  localparam int ADDR_STAGING = 'h0000;
  localparam int ADDR_COMMIT = 'h0004;
  localparam int ADDR_ENTRY = 'h0100;
  localparam int ADDR_START_STATE = 'h0000;
  localparam int ADDR_START_OFFSET = 'h0001;
  localparam int ADDR_COUNTER = 'h0010;

  // Block sizes and fixed latencies
  localparam int NODES = 9;
  localparam int STAGES = 8;
  localparam int CLASSES = 6;
  localparam int MAX_ENTRIES = 64;
  localparam int LATENCY = 43;
  localparam int RING_LATENCY = 10;
  localparam int HOLD_OFF = 9;
  localparam int RING_HOLD_OFF = 3;
  localparam int SAFE_SPACING = 8;
  localparam int RESET_RING_CYCLES = 8;

  // Core cycles from the first clk edge that sees ring_rst_n low to the
  // last packet that may still hit an entry
  localparam int RING_CLEAR_CYCLES = 32;

  // START_STATE and table condition seen by packets
  localparam int START_PROGRAMMED = 0;
  localparam int START_CLEARED = 1;
  localparam int TABLES_PROGRAMMED = 0;
  localparam int TABLES_CLEARED = 1;

  // Packet record {control, flags_b, vector_b, flags_a, vector_a, meta, window}
  localparam int RECORD_BITS = 1368;
  localparam int MAX_RECORDS = 4096;
  localparam logic [7:0] CONTROL_PACKET = 8'h00;
  localparam logic [7:0] CONTROL_BACK_TO_BACK = 8'h01;
  localparam logic [7:0] CONTROL_START = 8'h02;
  localparam logic [7:0] CONTROL_STEP = 8'h03;
  localparam logic [7:0] CONTROL_END = 8'hFF;

  typedef logic [RECORD_BITS-1:0] packet_record_t;

  function automatic logic [1023:0] record_window(packet_record_t record);
    return record[1023:0];
  endfunction

  function automatic logic [63:0] record_meta(packet_record_t record);
    return record[1087:1024];
  endfunction

  function automatic logic [127:0] record_vector(packet_record_t record, bit zero_start);
    return zero_start ? record[1351:1224] : record[1215:1088];
  endfunction

  function automatic logic [7:0] record_flags(packet_record_t record, bit zero_start);
    return zero_start ? record[1359:1352] : record[1223:1216];
  endfunction

  function automatic logic [7:0] record_control(packet_record_t record);
    return record[1367:1360];
  endfunction

  // Table record {kind, tile, index, flags, W0, W1, W2, W3}
  localparam int TABLE_LINES = 1024;
  localparam logic [7:0] LINE_ENTRY = 8'h00;
  localparam logic [7:0] LINE_START = 8'h01;
  localparam logic [7:0] LINE_STRESS_START = 8'h02;
  localparam logic [7:0] LINE_ENTRY_COUNT = 8'h03;
  localparam logic [7:0] LINE_COMMIT = 8'h04;
  localparam logic [7:0] LINE_STEP_PACKETS = 8'h05;
  localparam logic [7:0] LINE_END = 8'hFF;
  localparam int MAX_STEPS = STAGES * MAX_ENTRIES;

  typedef logic [159:0] table_line_t;

  // Ring command with the bench's own bookkeeping
  typedef struct {
    int op;
    int hop;
    int address;
    logic [31:0] data;
    int expect_status;
    bit check_data;
    logic [31:0] expect_data;
    int state;
    int status;
    logic [31:0] response;
    bit header_seen;
    bit with_data;
    real taken_ns;
  } command_t;

  typedef struct {
    logic [1:0] ctl;
    logic [31:0] data;
    int tag;
  } ring_word_t;

  typedef struct {
    int tag;
    int capture;
    logic [1:0] ctl;
    logic [31:0] data;
  } ring_expect_t;

  // zero_start picks vector_b of the record; step is the commit step whose
  // entry the packet may see before or after the COMMIT (-1 for none)
  typedef struct {
    int capture;
    real capture_ns;
    int record;
    logic [63:0] meta;
    bit zero_start;
    bit empty;
    int cut_stage;
    int step;
  } packet_expect_t;

  function automatic logic [31:0] ring_header(int op, int hop, int address);
    return {op[3:0], hop[3:0], 4'd0, 4'd0, address[15:0]};
  endfunction

  // Register of a node that the core domain serves
  function automatic bit core_register(int hop, int address);
    if (hop == 0)
      return address == ADDR_START_STATE || address == ADDR_START_OFFSET
          || (address >= ADDR_COUNTER && address < ADDR_COUNTER + 2 * CLASSES);
    return address == ADDR_COMMIT || (address >= ADDR_ENTRY && address < ADDR_ENTRY + 4 * MAX_ENTRIES);
  endfunction

  function automatic string op_name(int op);
    case (op)
      OP_NONE: return "NONE";
      OP_WRITE: return "WRITE";
      OP_READ: return "READ";
      OP_FETCH: return "FETCH";
      default: return $sformatf("OP%0d", op);
    endcase
  endfunction

endpackage
