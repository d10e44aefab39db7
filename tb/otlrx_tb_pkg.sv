package otlrx_tb_pkg;

  localparam int  FRAME_BYTES      = 16320;
  localparam int  FRAME_BLOCKS     = 1020;
  localparam int  FRAME_BITS       = FRAME_BYTES * 8;
  localparam int  LANE_SHARE_BYTES = 816;    // bytes of one logical lane in one frame
  localparam int  ROW_BLOCKS       = 20;
  localparam real RX_PERIOD_NS     = 1.4306;

  // REGISTER MAP
  localparam int REG_ID                = 'h00;
  localparam int REG_CONTROL           = 'h01;
  localparam int REG_STATUS            = 'h02;
  localparam int REG_IN_FRAME          = 'h03;
  localparam int REG_LOF               = 'h04;
  localparam int REG_LOF_TIME          = 'h05;
  localparam int REG_LANE_ID           = 'h08;
  localparam int REG_FAS_ERRORS        = 'h10;
  localparam int REG_LLM_MISMATCHES    = 'h30;
  localparam int REG_OOF_EVENTS        = 'h50;
  localparam int REG_LOS_EVENTS        = 'h70;
  localparam int REG_FIFO_OVERFLOWS    = 'h74;
  localparam int REG_LOSS_OF_ALIGNMENT = 'h78;
  localparam int REG_OVERRUNS          = 'h79;
  localparam int REG_FRAMES_SENT       = 'h7A;

  localparam logic [31:0] ID_VALUE       = 32'h4F544C34;
  localparam logic [31:0] LOF_TIME_RESET = 32'h00337F98;
  localparam logic [31:0] ALL_STREAMS    = 32'h000FFFFF;

  localparam int OP_READ  = 1;
  localparam int OP_WRITE = 2;

  localparam int STATUS_OK     = 0;
  localparam int STATUS_HEADER = 1;
  localparam int STATUS_COUNT  = 2;
  localparam int STATUS_RANGE  = 3;
  localparam int STATUS_LENGTH = 4;

  function automatic logic [31:0] header(input int opcode, input int tag, input int count, input int status, input int address);
    return {opcode[3:0], tag[3:0], count[7:0], status[7:0], address[7:0]};
  endfunction

  function automatic bit is_counter(input int address);
    return (address >= 'h10 && address < 'h24) || (address >= 'h30 && address < 'h44)
        || (address >= 'h50 && address < 'h64) || (address >= 'h70 && address <= 'h7A);
  endfunction

  function automatic bit has_register(input int address);
    return address <= 'h05 || (address >= 'h08 && address <= 'h0B) || is_counter(address);
  endfunction

  function automatic string register_name(input int address);
    case (1'b1)
      address == REG_ID:                                    return "ID";
      address == REG_CONTROL:                               return "CONTROL";
      address == REG_STATUS:                                return "STATUS";
      address == REG_IN_FRAME:                              return "IN_FRAME";
      address == REG_LOF:                                   return "LOF";
      address == REG_LOF_TIME:                              return "LOF_TIME";
      address >= 'h08 && address <= 'h0B:                   return $sformatf("LANE_ID%0d", address - 'h08);
      address >= 'h10 && address < 'h24:                    return $sformatf("FAS_ERRORS%0d", address - 'h10);
      address >= 'h30 && address < 'h44:                    return $sformatf("LLM_MISMATCHES%0d", address - 'h30);
      address >= 'h50 && address < 'h64:                    return $sformatf("OOF_EVENTS%0d", address - 'h50);
      address >= 'h70 && address < 'h74:                    return $sformatf("LOS_EVENTS%0d", address - 'h70);
      address >= 'h74 && address < 'h78:                    return $sformatf("FIFO_OVERFLOWS%0d", address - 'h74);
      address == REG_LOSS_OF_ALIGNMENT:                     return "LOSS_OF_ALIGNMENT";
      address == REG_OVERRUNS:                              return "OVERRUNS";
      address == REG_FRAMES_SENT:                           return "FRAMES_SENT";
      default:                                              return $sformatf("unused %02h", address);
    endcase
  endfunction

  // SPLITMIX64 FINALIZER
  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] mixed;
    mixed = value + 64'h9E3779B97F4A7C15;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58476D1CE4E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D049BB133111EB;
    return mixed ^ (mixed >> 31);
  endfunction

  // Block b of OTU4 frame k as the sink must deliver it: FAS with OA2 in byte 6, MFAS in byte 7, the rest random.
  function automatic logic [127:0] frame_block(input logic [63:0] seed, input longint frame, input int block);
    logic [63:0]  key;
    logic [127:0] data;
    key  = mix64(seed) ^ ((64'(frame) << 12) | 64'(block));
    data = {mix64(key), mix64(~key)};
    if (block == 0)
      data[127:72] = {8'hF6, 8'hF6, 8'hF6, 8'h28, 8'h28, 8'h28, 8'(frame)};
    return data;
  endfunction

endpackage
