module vtu_config (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                ring_rst_core_n,
  input  logic                                request_toggle,
  input  logic                                request_write,
  input  logic [15:0]                         request_address,
  input  logic [31:0]                         request_data,
  output logic                                answer_toggle,
  output logic [31:0]                         answer_data,
  output logic                                enable,
  output logic [vtu_pkg::PORTS-1:0][11:0]     default_vid,
  output logic [vtu_pkg::PORTS-1:0][7:0]      default_action,
  output logic [vtu_pkg::MATCHERS-1:0][15:0]  matcher_type,
  output logic [vtu_pkg::MATCHERS-1:0]        matcher_enable,
  output logic                                root_write,
  output logic [vtu_pkg::ROOT_BITS-1:0]       root_index,
  output logic [15:0]                         root_data,
  input  logic [15:0]                         root_read_data,
  output logic                                table_request,
  output logic                                table_write,
  output logic [vtu_pkg::TABLES-1:0]          table_select,
  output logic [8:0]                          table_word,
  output logic [31:0]                         table_data,
  input  logic                                table_taken,
  input  logic                                table_answered,
  input  logic [31:0]                         table_read_data
);

  import vtu_pkg::*;

  logic        clear_n;
  logic        request_sync;
  logic        request_seen;
  logic        request_arrived;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_data;
  logic        request_waiting;
  logic        hit_control;
  logic        hit_write_count;
  logic        hit_info;
  logic        hit_root;
  logic        hit_port_default;
  logic        hit_matcher;
  logic        hit_table;
  logic [4:0]  port;
  logic [3:0]  matcher;
  logic        register_access;
  logic        register_write;
  logic        table_issued;
  logic        table_done;
  logic        answer_done;
  logic [15:0] write_count;
  logic [31:0] register_read_data;

  // either reset clears the core end of the handshake
  assign clear_n = rst_n & ring_rst_core_n;

  vtu_sync u_request_sync (
    .clk   (clk),
    .rst_n (clear_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  // The held request is captured into core registers in the cycle that its
  // toggle comes out of the synchronizer, and the access decodes the copy one
  // cycle later, so that no core path starts at a ring register but for the
  // capture itself.
  assign request_arrived = request_sync != request_seen;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      request_seen <= 1'b0;
      held_write <= 1'b0;
      held_address <= '0;
      held_data <= '0;
    end else begin
      request_seen <= request_sync;
      if (request_arrived) begin
        held_write <= request_write;
        held_address <= request_address;
        held_data <= request_data;
      end
    end
  end

  assign request_waiting = request_seen != answer_toggle;

  // address decode
  assign hit_control = held_address == ADDRESS_CONTROL;
  assign hit_write_count = held_address == ADDRESS_WRITE_COUNT;
  assign hit_info = held_address == ADDRESS_INFO;
  assign hit_root = held_address[15:8] == ADDRESS_ROOT[15:8] && held_address[7:ROOT_BITS] == '0;
  assign hit_port_default = held_address[15:8] == ADDRESS_PORT_DEFAULT[15:8] && held_address[7:5] == '0;
  assign hit_matcher = held_address[15:8] == ADDRESS_MATCHER[15:8] && held_address[7:4] == '0;
  assign port = held_address[4:0];
  assign matcher = held_address[3:0];

  assign table_select[TABLE_LEVEL1] = held_address[15:9] == ADDRESS_LEVEL1[15:9];
  assign table_select[TABLE_LEVEL2] = held_address[15:9] == ADDRESS_LEVEL2[15:9];
  assign table_select[TABLE_LEVEL3] = held_address[15:9] == ADDRESS_LEVEL3[15:9];
  assign table_select[TABLE_LEVEL4] = held_address[15:9] == ADDRESS_LEVEL4[15:9];
  assign table_select[TABLE_PPT] = held_address[15:8] == ADDRESS_PPT[15:8];
  assign table_select[TABLE_XAT] = held_address[15:8] == ADDRESS_XAT[15:8];
  assign hit_table = |table_select;

  assign register_access = request_waiting && !hit_table;
  assign register_write = register_access && held_write;

  assign table_request = request_waiting && hit_table && !table_issued;
  assign table_write = held_write;
  assign table_word = held_address[8:0];
  assign table_data = held_data;

  assign root_write = register_write && hit_root;
  assign root_index = held_address[ROOT_BITS-1:0];
  assign root_data = held_data[15:0];

  // registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      write_count <= 16'd0;
      default_vid <= '0;
      default_action <= '0;
      matcher_type <= '0;
      matcher_enable <= '0;
    end else begin
      if (register_write && hit_control) begin
        enable <= held_data[0];
      end
      if (register_write || (table_taken && held_write)) begin
        write_count <= write_count + 16'd1;
      end
      if (register_write && hit_port_default) begin
        default_vid[port] <= held_data[11:0];
        default_action[port] <= held_data[23:16];
      end
      if (register_write && hit_matcher) begin
        matcher_type[matcher] <= held_data[15:0];
        matcher_enable[matcher] <= held_data[16];
      end
    end
  end

  // read data
  always_comb begin
    register_read_data = '0;
    if (hit_control) begin
      register_read_data[0] = enable;
    end
    if (hit_write_count) begin
      register_read_data[15:0] = write_count;
    end
    if (hit_info) begin
      register_read_data[3:0] = 4'(ROOT_BITS);
    end
    if (hit_root) begin
      register_read_data[15:0] = root_read_data;
    end
    if (hit_port_default) begin
      register_read_data[11:0] = default_vid[port];
      register_read_data[23:16] = default_action[port];
    end
    if (hit_matcher) begin
      register_read_data[15:0] = matcher_type[matcher];
      register_read_data[16] = matcher_enable[matcher];
    end
  end

  // answer crossing
  assign table_done = table_answered && table_issued;
  assign answer_done = register_access || (table_taken && held_write) || table_done;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      answer_toggle <= 1'b0;
      table_issued <= 1'b0;
    end else begin
      if (answer_done) begin
        answer_toggle <= ~answer_toggle;
      end
      if (table_taken && !held_write) begin
        table_issued <= 1'b1;
      end else if (table_done) begin
        table_issued <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (register_access && !held_write) begin
      answer_data <= register_read_data;
    end else if (table_done) begin
      answer_data <= table_read_data;
    end
  end

endmodule
