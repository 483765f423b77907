// AXI4-Lite register file in the axi_clk domain.
module sce_csr (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        core_rst_n,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [7:0]  s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,
  output logic        ctrl_enable,
  output logic [4:0]  status_clear,
  input  logic        busy,
  input  logic [4:0]  sticky,
  input  logic [15:0] tiles
);

  localparam logic [7:0]  ADDR_ID = 8'h00;
  localparam logic [7:0]  ADDR_CTRL = 8'h04;
  localparam logic [7:0]  ADDR_STATUS = 8'h08;
  localparam logic [7:0]  ADDR_TILES = 8'h0C;
  localparam logic [31:0] ID_VALUE = 32'h5CE0_0100;

  logic        aw_held;
  logic [7:0]  aw_addr;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        write;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        bvalid_next;
  logic        rvalid_next;
  logic [2:0]  ctrl;
  logic [31:0] read_data;
  logic        awready_reg;
  logic        wready_reg;
  logic        bvalid_reg;
  logic        arready_reg;
  logic        rvalid_reg;
  logic        irq_reg;
  logic        core_running;

  // CORE RESET
  // The core's reset changes on clk edges between two axi_clk edges, which leave no time to
  // reach an AXI output, so it is registered here first. Writes thus stop one axi_clk edge late.
  always_ff @(posedge axi_clk) begin
    core_running <= core_rst_n;
  end

  // HANDSHAKE OUTPUTS
  // Each is a register ANDed with the synchronized reset, so it is low while the logic behind
  // it is in reset. Writes also wait for the core, which holds the status bits they clear.
  assign s_axi_awready = awready_reg && axi_rst_n && core_running;
  assign s_axi_wready = wready_reg && axi_rst_n && core_running;
  assign s_axi_bvalid = bvalid_reg && axi_rst_n;
  assign s_axi_bresp = 2'b00;
  assign s_axi_arready = arready_reg && axi_rst_n;
  assign s_axi_rvalid = rvalid_reg && axi_rst_n;
  assign s_axi_rresp = 2'b00;
  assign irq = irq_reg && axi_rst_n;

  // WRITE CHANNELS
  // Address and data are each held until the other half arrives. The handshakes use the gated
  // ready outputs, so nothing is accepted in a cycle in which a reset holds them low.
  assign aw_fire = s_axi_awvalid && s_axi_awready;
  assign w_fire = s_axi_wvalid && s_axi_wready;
  assign write = (aw_held || aw_fire) && (w_held || w_fire);
  assign write_addr = aw_held ? aw_addr : s_axi_awaddr;
  assign write_data = w_held ? w_data : s_axi_wdata;
  assign write_strb = w_held ? w_strb : s_axi_wstrb;
  assign bvalid_next = write || (bvalid_reg && !s_axi_bready);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      bvalid_reg <= 1'b0;
      awready_reg <= 1'b1;
      wready_reg <= 1'b1;
    end else begin
      aw_held <= (aw_held || aw_fire) && !write;
      w_held <= (w_held || w_fire) && !write;
      bvalid_reg <= bvalid_next;
      awready_reg <= !((aw_held || aw_fire) && !write) && !bvalid_next;
      wready_reg <= !((w_held || w_fire) && !write) && !bvalid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_fire)
      aw_addr <= s_axi_awaddr;
    if (w_fire) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
  end

  // REGISTERS
  // A STATUS write leaves a clear pulse of one axi_clk cycle for the core domain.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      ctrl <= 3'd0;
      status_clear <= 5'd0;
    end else begin
      status_clear <= 5'd0;
      if (write && write_addr == ADDR_CTRL && write_strb[0])
        ctrl <= write_data[2:0];
      if (write && write_addr == ADDR_STATUS && write_strb[1])
        status_clear <= write_data[12:8];
    end
  end

  assign ctrl_enable = ctrl[0];

  // READ CHANNEL
  // The read data is taken in the cycle of the address handshake, before a write in the same
  // cycle takes effect. STATUS and TILES are read straight from the core domain's registers.
  assign ar_fire = s_axi_arvalid && s_axi_arready;
  assign rvalid_next = ar_fire || (rvalid_reg && !s_axi_rready);

  always_comb begin
    case (s_axi_araddr)
      ADDR_ID:     read_data = ID_VALUE;
      ADDR_CTRL:   read_data = {29'd0, ctrl};
      ADDR_STATUS: read_data = {19'd0, sticky, 6'd0, !core_rst_n, busy};
      ADDR_TILES:  read_data = {16'd0, tiles};
      default:     read_data = 32'd0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      rvalid_reg <= 1'b0;
      arready_reg <= 1'b1;
    end else begin
      rvalid_reg <= rvalid_next;
      arready_reg <= !rvalid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (ar_fire)
      s_axi_rdata <= read_data;
  end

  // INTERRUPT
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n)
      irq_reg <= 1'b0;
    else
      irq_reg <= (ctrl[1] && sticky[0]) || (ctrl[2] && sticky[4:1] != 4'd0);
  end

endmodule
