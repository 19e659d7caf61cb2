// AHB-LITE MASTER

localparam logic [11:0] REG_ID        = 12'h000;
localparam logic [11:0] REG_CTRL      = 12'h004;
localparam logic [11:0] REG_STATUS    = 12'h008;
localparam logic [11:0] REG_SCENE_X   = 12'h010;
localparam logic [11:0] REG_SCENE_Y   = 12'h014;
localparam logic [11:0] REG_SCENE_Z   = 12'h018;
localparam logic [11:0] REG_SCENE_EXP = 12'h01C;

function automatic logic [11:0] count_address(input int bank, input int counter);
  return 12'(12'h100 + 32 * bank + 4 * counter);
endfunction

task automatic ahb_idle();
  ahb_hsel = 1'b0;
  ahb_htrans = 2'b00;
  ahb_hwrite = 1'b0;
  ahb_haddr = '0;
  ahb_hsize = 3'd2;
  ahb_hready = 1'b1;
endtask

task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = 3'd2);
  @(negedge hclk);
  ahb_hsel = 1'b1;
  ahb_haddr = address;
  ahb_htrans = 2'b10;
  ahb_hwrite = 1'b1;
  ahb_hsize = size;
  @(negedge hclk);
  ahb_idle();
  ahb_hwdata = data;
  @(negedge hclk);
  ahb_hwdata = $urandom();
endtask

task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
  @(negedge hclk);
  ahb_hsel = 1'b1;
  ahb_haddr = address;
  ahb_htrans = 2'b10;
  ahb_hwrite = 1'b0;
  ahb_hsize = 3'd2;
  @(negedge hclk);
  ahb_idle();
  data = ahb_hrdata;
endtask

// A write followed at once by a read, the read's address phase in the write's data phase.
task automatic ahb_write_then_read(input logic [11:0] write_address, input logic [31:0] data,
                                   input logic [11:0] read_address, output logic [31:0] read_data);
  @(negedge hclk);
  ahb_hsel = 1'b1;
  ahb_haddr = write_address;
  ahb_htrans = 2'b10;
  ahb_hwrite = 1'b1;
  ahb_hsize = 3'd2;
  @(negedge hclk);
  ahb_hwdata = data;
  ahb_haddr = read_address;
  ahb_hwrite = 1'b0;
  @(negedge hclk);
  ahb_idle();
  ahb_hwdata = $urandom();
  read_data = ahb_hrdata;
endtask

// An address phase that the slave must ignore: not selected, IDLE, or HREADY low.
task automatic ahb_ignored_write(input logic [11:0] address, input logic [31:0] data, input int how);
  @(negedge hclk);
  ahb_hsel = how != 0;
  ahb_haddr = address;
  ahb_htrans = how == 1 ? 2'b00 : 2'b10;
  ahb_hwrite = 1'b1;
  ahb_hsize = 3'd2;
  ahb_hready = how != 2;
  @(negedge hclk);
  ahb_idle();
  ahb_hwdata = data;
  @(negedge hclk);
  ahb_hwdata = $urandom();
endtask

task automatic read_stall_counters(output longint values [4]);
  logic [31:0] data;
  for (int b = 0; b < 4; b++) begin
    ahb_read(count_address(b, 4), data);
    values[b] = longint'(data);
  end
endtask

task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
  logic [31:0] data;
  ahb_read(address, data);
  if (data !== expected) begin
    fail($sformatf("AHB %s at 0x%03h: read %h, expected %h", what, address, data, expected));
  end
endtask

// Back-to-back transfers that honour HREADYOUT, the first address phase driven at once. A wait
// state holds both the address phase and the data phase on the bus.
localparam int AHB_MAX_WAITS = 8;

task automatic ahb_transfers(input logic [11:0] address [$], input bit write [$], input logic [31:0] data [$],
                             output logic [31:0] read_data [$], output int waits);
  int   address_phase;
  int   data_phase;
  int   held;
  logic ready;

  read_data.delete();
  foreach (address[k]) begin
    read_data.push_back('0);
  end
  waits = 0;
  held = 0;
  ahb_waits = 1'b1;
  address_phase = 0;
  data_phase = -1;
  ahb_hsel = 1'b1;
  ahb_haddr = address[0];
  ahb_htrans = 2'b10;
  ahb_hwrite = write[0];
  ahb_hsize = 3'd2;
  ready = ahb_hreadyout;
  ahb_hready = ready;

  forever begin
    @(posedge hclk);
    @(negedge hclk);

    // next phases
    if (ready === 1'b1) begin
      data_phase = address_phase;
      address_phase = (address_phase >= 0 && address_phase + 1 < address.size()) ? address_phase + 1 : -1;
      ahb_hsel = address_phase >= 0;
      ahb_haddr = address_phase >= 0 ? address[address_phase] : 12'h000;
      ahb_htrans = address_phase >= 0 ? 2'b10 : 2'b00;
      ahb_hwrite = address_phase >= 0 ? write[address_phase] : 1'b0;
      ahb_hwdata = (data_phase >= 0 && write[data_phase]) ? data[data_phase] : $urandom();
      held = 0;
    end
    if (data_phase < 0) begin
      break;
    end

    // data phase
    ready = ahb_hreadyout;
    ahb_hready = ready;
    if (ahb_hresp !== 1'b0) begin
      fail($sformatf("AHB transfer %0d at 0x%03h: HRESP %b", data_phase, address[data_phase], ahb_hresp));
    end
    if (ready === 1'b1) begin
      if (!write[data_phase]) begin
        read_data[data_phase] = ahb_hrdata;
      end
    end else begin
      waits++;
      held++;
      if (held > AHB_MAX_WAITS) begin
        fail($sformatf("AHB transfer %0d at 0x%03h: more than %0d wait states", data_phase, address[data_phase],
                       AHB_MAX_WAITS));
      end
    end
  end
  ahb_idle();
  ahb_waits = 1'b0;
endtask

// Wait until STATUS shows READY and no configuration pending.
task automatic wait_config_applied(input int timeout_hclk = 4000);
  logic [31:0] status;
  int          waited;
  waited = 0;
  forever begin
    ahb_read(REG_STATUS, status);
    if (status[0] && !status[1]) begin
      break;
    end
    waited += 2;
    if (waited > timeout_hclk) begin
      fail($sformatf("STATUS stuck at %h", status));
    end
  end
endtask

task automatic write_scene(input logic [107:0] box);
  scene_other = box;
  scene_window = 1'b1;
  ahb_write(REG_SCENE_X, box[31:0]);
  ahb_write(REG_SCENE_Y, box[63:32]);
  ahb_write(REG_SCENE_Z, box[95:64]);
  ahb_write(REG_SCENE_EXP, {20'd0, box[107:96]});
endtask

task automatic apply_scene(input logic [107:0] box);
  write_scene(box);
  wait_config_applied();
  scene_now = box;
  scene_other = box;
  scene_window = 1'b0;
endtask

// TAP DRIVER

localparam logic [3:0] IR_IDCODE       = 4'b0001;
localparam logic [3:0] IR_SCAN_CFG     = 4'b0010;
localparam logic [3:0] IR_MBIST_CTRL   = 4'b0011;
localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;
localparam logic [3:0] IR_BYPASS       = 4'b1111;
localparam logic [31:0] IDCODE_VALUE   = 32'h0B4C0001;

task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
  @(negedge tck);
  tms = tms_value;
  tdi = tdi_value;
  @(posedge tck);
  tdo_value = tdo;
endtask

task automatic tap_move(input logic tms_value);
  logic unused;
  tap_step(tms_value, 1'b0, unused);
endtask

task automatic tap_reset_by_tms();
  repeat (5) tap_move(1'b1);
  tap_move(1'b0);
endtask

// From Run-Test/Idle through Shift-IR and back; returns the captured bits.
task automatic tap_shift_ir(input logic [3:0] code, output logic [3:0] captured);
  tap_move(1'b1);
  tap_move(1'b1);
  tap_move(1'b0);
  tap_move(1'b0);
  for (int i = 0; i < 4; i++) begin
    tap_step(i == 3, code[i], captured[i]);
  end
  tap_move(1'b1);
  tap_move(1'b0);
endtask

// Same, leaving Capture-IR through Exit1-IR, Pause-IR and Exit2-IR, and with a stop in Pause-IR
// after the first two bits.
task automatic tap_shift_ir_paused(input logic [3:0] code, output logic [3:0] captured);
  tap_move(1'b1);
  tap_move(1'b1);
  tap_move(1'b0);
  tap_move(1'b1);
  tap_move(1'b0);
  tap_move(1'b0);
  tap_move(1'b1);
  tap_move(1'b0);
  for (int i = 0; i < 4; i++) begin
    tap_step(i == 1 || i == 3, code[i], captured[i]);
    if (i == 1) begin
      tap_move(1'b0);
      tap_move(1'b0);
      tap_move(1'b1);
      tap_move(1'b0);
    end
  end
  tap_move(1'b1);
  tap_move(1'b0);
endtask

task automatic tap_ir(input logic [3:0] code);
  logic [3:0] captured;
  tap_shift_ir(code, captured);
  if (captured !== 4'b0001) begin
    fail($sformatf("TAP Capture-IR gave %b, expected 0001", captured));
  end
endtask

// From Run-Test/Idle through Shift-DR and back, LSB first.
task automatic tap_shift_dr(input int length, input logic [63:0] data, output logic [63:0] captured);
  captured = '0;
  tap_move(1'b1);
  tap_move(1'b0);
  tap_move(1'b0);
  for (int i = 0; i < length; i++) begin
    tap_step(i == length - 1, data[i], captured[i]);
  end
  tap_move(1'b1);
  tap_move(1'b0);
endtask

// Same, with a stop in Pause-DR after the first half of the bits.
task automatic tap_shift_dr_paused(input int length, input logic [63:0] data, output logic [63:0] captured);
  logic unused;
  captured = '0;
  tap_move(1'b1);
  tap_move(1'b0);
  tap_move(1'b0);
  for (int i = 0; i < length; i++) begin
    tap_step(i == length / 2 - 1 || i == length - 1, data[i], captured[i]);
    if (i == length / 2 - 1) begin
      tap_move(1'b0);
      tap_move(1'b0);
      tap_move(1'b1);
      tap_move(1'b0);
    end
  end
  tap_move(1'b1);
  tap_move(1'b0);
endtask

// TAP STATE SEEN BY THE BENCH

typedef enum logic [3:0] {
  TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR,
  TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR,
  TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
} tap_state_t;

function automatic tap_state_t tap_next(input tap_state_t state, input logic tms_value);
  case (state)
    TAP_RESET:      return tms_value ? TAP_RESET : TAP_IDLE;
    TAP_IDLE:       return tms_value ? TAP_SELECT_DR : TAP_IDLE;
    TAP_SELECT_DR:  return tms_value ? TAP_SELECT_IR : TAP_CAPTURE_DR;
    TAP_CAPTURE_DR: return tms_value ? TAP_EXIT1_DR : TAP_SHIFT_DR;
    TAP_SHIFT_DR:   return tms_value ? TAP_EXIT1_DR : TAP_SHIFT_DR;
    TAP_EXIT1_DR:   return tms_value ? TAP_UPDATE_DR : TAP_PAUSE_DR;
    TAP_PAUSE_DR:   return tms_value ? TAP_EXIT2_DR : TAP_PAUSE_DR;
    TAP_EXIT2_DR:   return tms_value ? TAP_UPDATE_DR : TAP_SHIFT_DR;
    TAP_UPDATE_DR:  return tms_value ? TAP_SELECT_DR : TAP_IDLE;
    TAP_SELECT_IR:  return tms_value ? TAP_RESET : TAP_CAPTURE_IR;
    TAP_CAPTURE_IR: return tms_value ? TAP_EXIT1_IR : TAP_SHIFT_IR;
    TAP_SHIFT_IR:   return tms_value ? TAP_EXIT1_IR : TAP_SHIFT_IR;
    TAP_EXIT1_IR:   return tms_value ? TAP_UPDATE_IR : TAP_PAUSE_IR;
    TAP_PAUSE_IR:   return tms_value ? TAP_EXIT2_IR : TAP_PAUSE_IR;
    TAP_EXIT2_IR:   return tms_value ? TAP_UPDATE_IR : TAP_SHIFT_IR;
    default:        return tms_value ? TAP_SELECT_DR : TAP_IDLE;
  endcase
endfunction
