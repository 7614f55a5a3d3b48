package ca_pkg;

  localparam int FIFO_DEPTH  = 8;  // 8, 16 or 32
  localparam int NUM_CAMERAS = 8;

  // core_clk cycles of a sensor line, in both modes
  localparam int LINE_CYCLES = 11000;

  // register offsets (byte addresses)
  localparam logic [12:0] REG_ID           = 13'h000;
  localparam logic [12:0] REG_CTRL         = 13'h004;
  localparam logic [12:0] REG_STATUS       = 13'h008;
  localparam logic [12:0] REG_FRAME_HEIGHT = 13'h00C;
  localparam logic [12:0] REG_LINE_DELAY   = 13'h010;
  localparam logic [12:0] REG_ROW_TIMEOUT  = 13'h014;
  localparam logic [12:0] REG_IRQ_STATUS   = 13'h018;
  localparam logic [12:0] REG_IRQ_ENABLE   = 13'h01C;
  localparam logic [12:0] REG_STORE_STATUS = 13'h020;
  localparam logic [12:0] REG_PERIOD_NS    = 13'h040;
  localparam logic [12:0] REG_PERIOD_FRAC  = 13'h044;
  localparam logic [12:0] REG_KP           = 13'h048;
  localparam logic [12:0] REG_KI           = 13'h04C;
  localparam logic [12:0] REG_TRIM_LIMIT   = 13'h050;
  localparam logic [12:0] REG_FSYNC_WIDTH  = 13'h054;
  localparam logic [12:0] REG_START_LO     = 13'h058;
  localparam logic [12:0] REG_START_HI     = 13'h05C;
  localparam logic [12:0] REG_SERVO_CTRL   = 13'h060;

  // per camera c at CAMERA_BASE + CAMERA_STRIDE * c
  localparam logic [12:0] CAMERA_BASE      = 13'h100;
  localparam logic [12:0] CAMERA_STRIDE    = 13'h020;
  localparam logic [4:0]  CAM_TS_LO        = 5'h00;
  localparam logic [4:0]  CAM_TS_HI        = 5'h04;
  localparam logic [4:0]  CAM_LEN_ERR      = 5'h08;
  localparam logic [4:0]  CAM_PAR_ERR      = 5'h0C;
  localparam logic [4:0]  CAM_FRAME_CNT    = 5'h10;
  localparam logic [4:0]  CAM_SCHED_OFFSET = 5'h14;
  localparam logic [4:0]  CAM_TRIM         = 5'h18;
  localparam logic [4:0]  CAM_SERVO_ERR    = 5'h1C;

  // per camera c at HEALTH_BASE + HEALTH_STRIDE * c
  localparam logic [12:0] HEALTH_BASE      = 13'h200;
  localparam logic [12:0] HEALTH_STRIDE    = 13'h010;
  localparam logic [3:0]  CAM_HEIGHT_ERR   = 4'h0;
  localparam logic [3:0]  CAM_TIMEOUT_CNT  = 4'h4;

  // embedded store window, address bit 12 set
  localparam logic [12:0] STORE_BASE       = 13'h1000;

  // reset values
  localparam logic [31:0] ID_VALUE           = 32'h4343_4131;
  localparam logic [10:0] FRAME_HEIGHT_RESET = 11'd1536;
  localparam logic [23:0] ROW_TIMEOUT_RESET  = 24'd22000;
  localparam logic [31:0] PERIOD_NS_RESET    = 32'd16666666;
  localparam logic [31:0] PERIOD_FRAC_RESET  = 32'hAAAA_AAAB;
  localparam logic [15:0] KP_RESET           = 16'h4000;
  localparam logic [15:0] KI_RESET           = 16'h0800;
  localparam logic [30:0] TRIM_LIMIT_RESET   = 31'd100000;
  localparam logic [15:0] FSYNC_WIDTH_RESET  = 16'd100;

  // interrupt bits
  localparam int IRQ_PARITY     = 0;
  localparam int IRQ_LEN_ERR    = 1;
  localparam int IRQ_HEIGHT_ERR = 2;
  localparam int IRQ_TIMEOUT    = 3;
  localparam int IRQ_STORE_DONE = 4;
  localparam int IRQ_TS_LOST    = 5;
  localparam int IRQ_START_LATE = 6;
  localparam int IRQ_BITS       = 7;

  // counter and interrupt clears from the register file to core_clk
  localparam logic [2:0] KIND_LEN_ERR    = 3'd0;
  localparam logic [2:0] KIND_PAR_ERR    = 3'd1;
  localparam logic [2:0] KIND_FRAME_CNT  = 3'd2;
  localparam logic [2:0] KIND_HEIGHT_ERR = 3'd3;
  localparam logic [2:0] KIND_TIMEOUT    = 3'd4;
  localparam logic [2:0] KIND_IRQ        = 3'd5;

  // settings messages from the register file to the time base domain
  localparam logic [3:0] SET_PERIOD_NS   = 4'd0;
  localparam logic [3:0] SET_PERIOD_FRAC = 4'd1;
  localparam logic [3:0] SET_KP          = 4'd2;
  localparam logic [3:0] SET_KI          = 4'd3;
  localparam logic [3:0] SET_TRIM_LIMIT  = 4'd4;
  localparam logic [3:0] SET_FSYNC_WIDTH = 4'd5;
  localparam logic [3:0] SET_ARM         = 4'd6;
  localparam logic [3:0] SET_DISARM      = 4'd7;
  localparam logic [3:0] SET_OFFSET      = 4'd8;

endpackage
