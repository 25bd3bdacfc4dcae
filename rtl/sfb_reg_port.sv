module sfb_reg_port (
  input  logic         port_clk,
  input  logic         port_rst_n,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         handshake_rst_n,
  output logic [63:0]  id_map,
  output logic [7:0]   role_cfg,
  output logic         restart_req,
  output logic [15:0]  timeout_cycles,
  output logic [15:0]  qos_priority,
  output logic [63:0]  qos_reserve,
  input  logic [1:0]   link_state,
  input  logic [7:0]   role,
  input  logic [sfb_pkg::EVENTS-1:0] events
);


  import sfb_pkg::EVENTS;

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_ROLE = 8'h08;
  localparam logic [7:0] ADDR_TIMEOUT = 8'h0C;
  localparam logic [7:0] ADDR_IDMAP0 = 8'h10;
  localparam logic [7:0] ADDR_IDMAP1 = 8'h14;
  localparam logic [7:0] ADDR_QOS = 8'h20;
  localparam logic [7:0] ADDR_COUNT = 8'h40;

  // port inputs
  logic        request_in;
  logic        write_in;
  logic [7:0]  address_in;
  logic [31:0] write_data_in;

  always_ff @(posedge port_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      request_in <= 1'b0;
    end else begin
      request_in <= reg_req;
    end
  end

  always_ff @(posedge port_clk) begin
    write_in <= reg_we;
    address_in <= reg_addr;
    write_data_in <= reg_wdata;
  end

  // front end handshake
  logic        port_request;
  logic        acknowledge_synced;
  logic        port_start;
  logic        hold_write;
  logic [7:0]  hold_address;
  logic [31:0] hold_write_data;
  logic        core_acknowledge;
  logic [31:0] core_read_data;

  assign port_start = request_in && !port_request && !reg_ack && !acknowledge_synced;

  // the holding registers have no reset, so an access cut short by a port reset is done with its own data or not at all
  always_ff @(posedge port_clk) begin
    if (port_start) begin
      hold_write <= write_in;
      hold_address <= address_in;
      hold_write_data <= write_data_in;
    end
  end

  always_ff @(posedge port_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      port_request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'h0;
    end else begin
      if (port_start) begin
        port_request <= 1'b1;
      end else if (port_request && reg_ack && !request_in) begin
        port_request <= 1'b0;
      end

      if (port_request && !reg_ack && acknowledge_synced) begin
        reg_ack <= 1'b1;
        reg_rdata <= core_read_data;
      end else if (!port_request && reg_ack && !acknowledge_synced) begin
        reg_ack <= 1'b0;
      end
    end
  end

  sfb_sync u_acknowledge_sync (
    .clk   (port_clk),
    .rst_n (port_rst_n),
    .d     (core_acknowledge),
    .q     (acknowledge_synced)
  );

  // core side handshake
  logic        request_synced;
  logic        access_pending;
  logic        core_start;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic [31:0] read_value;

  // The core side of the handshake is reset with the port, by reg_rst_n released on clk. A core
  // reset alone clears only the access in progress, so an acknowledge on its way keeps its data and
  // a request already answered is not taken again.
  sfb_sync u_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (port_request),
    .q     (request_synced)
  );

  assign core_start = request_synced && !core_acknowledge && !access_pending;

  always_ff @(posedge clk) begin
    if (core_start) begin
      access_write <= hold_write;
      access_address <= hold_address;
      access_write_data <= hold_write_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
    end else begin
      access_pending <= core_start;
    end
  end

  // read data holds while the acknowledge is high, which makes it safe to sample on port_clk
  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      core_acknowledge <= 1'b0;
      core_read_data <= 32'h0;
    end else begin
      if (access_pending) begin
        core_acknowledge <= 1'b1;
        core_read_data <= access_write ? 32'h0 : read_value;
      end else if (core_acknowledge && !request_synced) begin
        core_acknowledge <= 1'b0;
      end
    end
  end

  // register writes
  logic        write_strobe;
  logic [31:0] id_map_low;
  logic [31:0] id_map_high;
  logic [15:0] qos_word [8];
  logic [15:0] event_count [EVENTS];

  assign write_strobe = access_pending && access_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_req <= 1'b0;
      role_cfg <= 8'h0F;
      timeout_cycles <= 16'h0400;
      id_map_low <= 32'h32103210;
      id_map_high <= 32'h32103210;
      for (int v = 0; v < 8; v++) begin
        qos_word[v] <= 16'h0000;
      end
    end else begin
      restart_req <= write_strobe && access_address == ADDR_CTRL && access_write_data[0];
      if (write_strobe && access_address == ADDR_ROLE) begin
        role_cfg <= access_write_data[7:0];
      end
      if (write_strobe && access_address == ADDR_TIMEOUT) begin
        timeout_cycles <= access_write_data[15:0];
      end
      if (write_strobe && access_address == ADDR_IDMAP0) begin
        id_map_low <= access_write_data & 32'h77777777;
      end
      if (write_strobe && access_address == ADDR_IDMAP1) begin
        id_map_high <= access_write_data & 32'h77777777;
      end
      for (int v = 0; v < 8; v++) begin
        if (write_strobe && access_address == ADDR_QOS + 8'(4 * v)) begin
          qos_word[v] <= access_write_data[15:0] & 16'hFF03;
        end
      end
    end
  end

  assign id_map = {id_map_high, id_map_low};

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      qos_priority[2 * v +: 2] = qos_word[v][1:0];
      qos_reserve[8 * v +: 8] = qos_word[v][15:8];
    end
  end

  // event counters hold at all ones, and a clearing write still counts an event of its own cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < EVENTS; i++) begin
        event_count[i] <= 16'h0000;
      end
    end else begin
      for (int i = 0; i < EVENTS; i++) begin
        if (write_strobe && access_address == ADDR_COUNT + 8'(4 * i)) begin
          event_count[i] <= {15'h0000, events[i]};
        end else if (events[i] && event_count[i] != 16'hFFFF) begin
          event_count[i] <= event_count[i] + 16'h0001;
        end
      end
    end
  end

  // register reads
  always_comb begin
    read_value = 32'h0;
    case (access_address)
      ADDR_STATUS: read_value = {16'h0000, role, 6'h00, link_state};
      ADDR_ROLE: read_value = {24'h000000, role_cfg};
      ADDR_TIMEOUT: read_value = {16'h0000, timeout_cycles};
      ADDR_IDMAP0: read_value = id_map_low;
      ADDR_IDMAP1: read_value = id_map_high;
      default: read_value = 32'h0;
    endcase
    for (int v = 0; v < 8; v++) begin
      if (access_address == ADDR_QOS + 8'(4 * v)) begin
        read_value = {16'h0000, qos_word[v]};
      end
    end
    for (int i = 0; i < EVENTS; i++) begin
      if (access_address == ADDR_COUNT + 8'(4 * i)) begin
        read_value = {16'h0000, event_count[i]};
      end
    end
  end

endmodule
