package rxbb_tb_pkg;

  timeunit 1ns;
  timeprecision 100fs;

  // register addresses
  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_CTRL        = 8'h01;
  localparam logic [7:0] ADDR_CODE_LO     = 8'h02;
  localparam logic [7:0] ADDR_CODE_MID    = 8'h03;
  localparam logic [7:0] ADDR_CODE_HI     = 8'h04;
  localparam logic [7:0] ADDR_BLOCK_N     = 8'h05;
  localparam logic [7:0] ADDR_ACC_SHIFT   = 8'h06;
  localparam logic [7:0] ADDR_DET_FACTOR  = 8'h07;
  localparam logic [7:0] ADDR_FP_FACTOR   = 8'h08;
  localparam logic [7:0] ADDR_WIN_BACK    = 8'h09;
  localparam logic [7:0] ADDR_SOFT_SHIFT  = 8'h0A;
  localparam logic [7:0] ADDR_SFD_PATTERN = 8'h0B;
  localparam logic [7:0] ADDR_PAYLOAD_LEN = 8'h0C;
  localparam logic [7:0] ADDR_SFD_TIMEOUT = 8'h0D;
  localparam logic [7:0] ADDR_FINGERS     = 8'h0E;
  localparam logic [7:0] ADDR_SCRATCH     = 8'h0F;

  // command opcodes
  localparam logic [2:0] OP_WRITE    = 3'd1;
  localparam logic [2:0] OP_READ     = 3'd2;
  localparam logic [2:0] OP_EST_READ = 3'd3;

  // receive word tags
  localparam logic [3:0] TAG_SOFT      = 4'd1;
  localparam logic [3:0] TAG_TIME_LOW  = 4'd2;
  localparam logic [3:0] TAG_TIME_HIGH = 4'd3;
  localparam logic [3:0] TAG_STATUS    = 4'd4;
  localparam logic [3:0] TAG_REGISTER  = 4'd5;
  localparam logic [3:0] TAG_ESTIMATE  = 4'd6;

  // status events
  localparam logic [3:0] EVENT_DETECT   = 4'd1;
  localparam logic [3:0] EVENT_ESTIMATE = 4'd2;
  localparam logic [3:0] EVENT_FINGER   = 4'd3;
  localparam logic [3:0] EVENT_END      = 4'd6;
  localparam logic [3:0] EVENT_ABORT    = 4'd7;

  localparam logic [31:0] ABORT_WORD = {TAG_STATUS, EVENT_ABORT, 24'd0};

  function automatic logic [15:0] header(input logic [2:0] opcode, input logic [7:0] address);
    return {1'b1, opcode, 4'd0, address};
  endfunction

  function automatic logic is_status(input logic [31:0] word, input logic [3:0] event_code);
    return word[31:28] == TAG_STATUS && word[27:24] == event_code;
  endfunction

  function automatic logic [14:0] register_reset(input logic [7:0] address, input logic [14:0] fingers);
    case (address)
      ADDR_ID:          return 15'h5231;
      ADDR_CTRL:        return 15'h0004;
      ADDR_CODE_LO:     return 15'h4D21;
      ADDR_CODE_MID:    return 15'h5D8F;
      ADDR_BLOCK_N:     return 15'd8;
      ADDR_DET_FACTOR:  return 15'd32;
      ADDR_FP_FACTOR:   return 15'd64;
      ADDR_WIN_BACK:    return 15'd16;
      ADDR_SOFT_SHIFT:  return 15'd8;
      ADDR_SFD_PATTERN: return 15'h0035;
      ADDR_PAYLOAD_LEN: return 15'd16;
      ADDR_SFD_TIMEOUT: return 15'd64;
      ADDR_FINGERS:     return fingers;
      default:          return 15'd0;
    endcase
  endfunction

  function automatic logic [14:0] register_bits(input logic [7:0] address);
    case (address)
      ADDR_ID, ADDR_CODE_LO, ADDR_CODE_MID, ADDR_SCRATCH: return 15'h7FFF;
      ADDR_CTRL, ADDR_ACC_SHIFT, ADDR_FINGERS:            return 15'h0007;
      ADDR_CODE_HI:                                        return 15'h0001;
      ADDR_BLOCK_N, ADDR_WIN_BACK:                         return 15'h007F;
      ADDR_DET_FACTOR, ADDR_FP_FACTOR:                     return 15'h00FF;
      ADDR_SOFT_SHIFT:                                     return 15'h000F;
      ADDR_SFD_PATTERN, ADDR_SFD_TIMEOUT:                  return 15'h00FF;
      ADDR_PAYLOAD_LEN:                                    return 15'h0FFF;
      default:                                             return 15'h0000;
    endcase
  endfunction

  function automatic logic register_writable(input logic [7:0] address);
    return address <= ADDR_SCRATCH && address != ADDR_ID && address != ADDR_FINGERS;
  endfunction

  function automatic logic [14:0] clip_value(input logic [7:0] address, input logic [14:0] value);
    case (address)
      ADDR_BLOCK_N:     return value < 15'd2 ? 15'd2 : (value > 15'd64 ? 15'd64 : value);
      ADDR_WIN_BACK:    return value > 15'd123 ? 15'd123 : value;
      ADDR_PAYLOAD_LEN: return value == 15'd0 ? 15'd1 : value;
      default:          return value;
    endcase
  endfunction

  // the interface leaves open whether clipping sees the whole written value or only the bits that the
  // register has, so both readings are kept and a read may return either
  function automatic logic [14:0] store_whole(input logic [7:0] address, input logic [14:0] value);
    return clip_value(address, value) & register_bits(address);
  endfunction

  function automatic logic [14:0] store_field(input logic [7:0] address, input logic [14:0] value);
    return clip_value(address, value & register_bits(address));
  endfunction

endpackage
