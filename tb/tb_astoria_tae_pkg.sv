package tb_astoria_tae_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // ring flit fields
  localparam logic [1:0] COMMAND_IDLE = 2'b00;
  localparam logic [1:0] COMMAND_READ = 2'b01;
  localparam logic [1:0] COMMAND_WRITE = 2'b10;
  localparam logic [1:0] COMMAND_RESPONSE = 2'b11;

  localparam logic [1:0] STATUS_OK = 2'b00;
  localparam logic [1:0] STATUS_ERROR = 2'b01;
  localparam logic [1:0] STATUS_RETRY = 2'b10;

  // a request that a ring reset swallowed has no status of its own
  localparam int RESULT_LOST = 4;

  // register map
  localparam logic [7:0] IDENTITY = 8'h00;
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] REFERENCE = 8'h02;
  localparam logic [7:0] SEQUENCE = 8'h03;
  localparam logic [7:0] SLOT = 8'h04;
  localparam logic [7:0] DETECT = 8'h05;
  localparam logic [7:0] LOOP = 8'h06;
  localparam logic [7:0] STATUS = 8'h07;
  localparam logic [7:0] TIMING = 8'h08;
  localparam logic [7:0] FREQUENCY = 8'h09;
  localparam logic [7:0] LAST_DELAY = 8'h0A;
  localparam logic [7:0] LAST_ERROR = 8'h0B;
  localparam logic [7:0] CYCLES = 8'h0C;
  localparam logic [7:0] PREFIX = 8'h10;
  localparam int SYMBOLS = 14;

  localparam logic [31:0] IDENTITY_VALUE = 32'h4154_0001;

  function automatic bit register_mapped(logic [7:0] address);
    if (address[7:6] != 2'b00)
      return 0;
    return address <= CYCLES || (address >= PREFIX && address < PREFIX + SYMBOLS);
  endfunction

  function automatic bit register_writable(logic [7:0] address);
    if (!register_mapped(address))
      return 0;
    return !(address inside {IDENTITY, STATUS, LAST_DELAY, LAST_ERROR, CYCLES});
  endfunction

  function automatic logic [31:0] register_reset_value(logic [7:0] address);
    case (address)
      IDENTITY: return IDENTITY_VALUE;
      REFERENCE: return 32'h0000_000C;
      SLOT: return 32'h0000_1400;
      DETECT: return 32'h0000_4040;
      LOOP: return 32'h0000_0202;
      PREFIX: return 32'd352;
      default: return (address > PREFIX && address < PREFIX + SYMBOLS) ? 32'd288 : 32'd0;
    endcase
  endfunction

  // value read back after a write of data
  function automatic logic [31:0] register_written_value(logic [7:0] address, logic [31:0] data);
    case (address)
      CONTROL: return data & 32'h0000_0003;
      REFERENCE: return data & 32'h0000_3FFF;
      SEQUENCE: return data & 32'h0000_03FF;
      SLOT: return data & 32'h0000_FFFF;
      DETECT: return data & 32'h0000_FFFF;
      LOOP: return data & 32'h0000_0F0F;
      TIMING, FREQUENCY: return {{8{data[23]}}, data[23:0]};
      default: return data & 32'h0000_01FF;
    endcase
  endfunction

  // registers whose value only the ring changes
  function automatic bit register_static(logic [7:0] address);
    return address inside {IDENTITY, CONTROL, REFERENCE, SEQUENCE, DETECT, LOOP}
           || (address >= PREFIX && address < PREFIX + SYMBOLS);
  endfunction

  function automatic string register_name(logic [7:0] address);
    case (address)
      IDENTITY: return "IDENTITY";
      CONTROL: return "CONTROL";
      REFERENCE: return "REFERENCE";
      SEQUENCE: return "SEQUENCE";
      SLOT: return "SLOT";
      DETECT: return "DETECT";
      LOOP: return "LOOP";
      STATUS: return "STATUS";
      TIMING: return "TIMING";
      FREQUENCY: return "FREQUENCY";
      LAST_DELAY: return "LAST_DELAY";
      LAST_ERROR: return "LAST_ERROR";
      CYCLES: return "CYCLES";
      default:
        if (address >= PREFIX && address < PREFIX + SYMBOLS)
          return $sformatf("PREFIX_%0d", address - PREFIX);
        else
          return $sformatf("address 0x%02h", address);
    endcase
  endfunction

  function automatic string status_name(int status);
    case (status)
      STATUS_OK: return "ok";
      STATUS_ERROR: return "error";
      STATUS_RETRY: return "retry";
      RESULT_LOST: return "lost";
      default: return $sformatf("status %0d", status);
    endcase
  endfunction

  // first mismatch ends the run
  function automatic void fail(string message);
    $display("BENCH FAIL: %s (at %0.3f ns)", message, $realtime);
    $error("%s", message);
    $finish;
  endfunction
endpackage
