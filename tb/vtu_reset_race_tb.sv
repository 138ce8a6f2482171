`timescale 1ns/1ps

module vtu_reset_race_tb;

  localparam logic [3:0]  COMMAND_WRITE = 4'd1;
  localparam logic [3:0]  COMMAND_READ = 4'd2;
  localparam logic [3:0]  COMMAND_READBACK = 4'd3;
  localparam logic [7:0]  NODE = 8'h56;
  localparam logic [7:0]  OTHER_NODE = 8'h21;
  localparam logic [1:0]  ACCEPTED = 2'd1;
  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] WRITE_COUNT = 16'h0001;
  localparam logic [15:0] ROOT = 16'h0100;
  localparam logic [15:0] PORT_DEFAULT = 16'h0200;
  localparam logic [15:0] MATCHER = 16'h0300;
  localparam logic [15:0] MATCHER_TARGET = 16'h0301;
  localparam logic [15:0] LEVEL4 = 16'h1600;
  localparam logic [15:0] XAT = 16'h1A00;
  localparam int          TABLES = 10;
  localparam int          LEVEL4_TABLE = 6;
  localparam int          XAT_TABLE = 9;
  localparam int          TARGET_PORT = 5;
  localparam int          TARGET_WORD = 64;

  localparam int ACCESS_REGISTER = 0;
  localparam int ACCESS_TABLE = 1;
  localparam int ACCESS_READ = 2;
  localparam int ACCESS_TABLE_READ = 3;
  localparam int ACCESS_LEVEL_READ = 4;

  localparam int OUTCOME_EITHER = 0;
  localparam int OUTCOME_APPLIED = 1;
  localparam int OUTCOME_DROPPED = 2;

  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_sof = 1'b0;
  logic [15:0]  ring_in_data = '0;

  wire          in_a_ready;
  wire          in_b_ready;
  wire          out_a_valid;
  wire          out_b_valid;
  wire [319:0]  out_a_data;
  wire [319:0]  out_b_data;
  wire [4:0]    out_a_port;
  wire [4:0]    out_b_port;
  wire [13:0]   out_a_len;
  wire [13:0]   out_b_len;
  wire [4:0]    out_a_len_delta;
  wire [4:0]    out_b_len_delta;
  wire          ring_out_valid;
  wire          ring_out_sof;
  wire [15:0]   ring_out_data;
  wire [16:0]   scan_out;

  vtu dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_a_valid(1'b0),
    .in_a_ready(in_a_ready),
    .in_a_data(256'h0),
    .in_a_port(5'd0),
    .in_a_len(14'd64),
    .out_a_valid(out_a_valid),
    .out_a_data(out_a_data),
    .out_a_port(out_a_port),
    .out_a_len(out_a_len),
    .out_a_len_delta(out_a_len_delta),
    .in_b_valid(1'b0),
    .in_b_ready(in_b_ready),
    .in_b_data(256'h0),
    .in_b_port(5'd1),
    .in_b_len(14'd64),
    .out_b_valid(out_b_valid),
    .out_b_data(out_b_data),
    .out_b_port(out_b_port),
    .out_b_len(out_b_len),
    .out_b_len_delta(out_b_len_delta),
    .ring_in_valid(ring_in_valid),
    .ring_in_sof(ring_in_sof),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sof(ring_out_sof),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(17'h0),
    .scan_out(scan_out)
  );

  // clocks in whole picoseconds, so that edge times are exact and never shared
  localparam longint CLK_HALF_PS = 6667;
  localparam longint RING_HALF_PS = 25000;
  localparam longint RING_PHASE_PS = 3100;
  localparam real    CLK_PERIOD = 2.0 * CLK_HALF_PS / 1000.0;
  localparam real    RING_PERIOD = 2.0 * RING_HALF_PS / 1000.0;

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_HALF_PS / 1000.0);
      clk = ~clk;
    end
  end

  // a run may lengthen one low phase of ring_clk to set the phase of the two
  // clocks, and ring_edge_after counts from the shifted edges
  longint ring_delay_ps = 0;
  longint ring_shift_ps = 0;

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_PS / 1000.0);
    forever begin
      #(RING_HALF_PS / 1000.0);
      ring_clk = ~ring_clk;
      if (!ring_clk && ring_delay_ps > 0) begin
        #(ring_delay_ps / 1000.0);
        ring_shift_ps += ring_delay_ps;
        ring_delay_ps = 0;
      end
    end
  end

  function automatic longint to_ps(input realtime t);
    return longint'(t * 1000.0);
  endfunction

  // rising edges at or before t of a clock whose first rising edge is at first_ps
  function automatic longint edges_upto(input realtime t, input longint first_ps, input longint period_ps);
    longint tp;
    tp = to_ps(t);
    if (tp < first_ps) return 0;
    return (tp - first_ps) / period_ps + 1;
  endfunction

  function automatic realtime clk_edge_after(input realtime t);
    return (CLK_HALF_PS + 2 * CLK_HALF_PS * edges_upto(t, CLK_HALF_PS, 2 * CLK_HALF_PS)) / 1000.0;
  endfunction

  function automatic int clk_edges_between(input realtime from, input realtime upto);
    return int'(edges_upto(upto, CLK_HALF_PS, 2 * CLK_HALF_PS) - edges_upto(from, CLK_HALF_PS, 2 * CLK_HALF_PS));
  endfunction

  function automatic realtime ring_edge_after(input realtime t, input int count);
    longint first;
    first = RING_PHASE_PS + ring_shift_ps + RING_HALF_PS;
    return (first + 2 * RING_HALF_PS * (edges_upto(t, first, 2 * RING_HALF_PS) + count - 1)) / 1000.0;
  endfunction

  // run settings
  string   reset_name = "ring";
  string   access_name = "register";
  string   case_name = "sweep";
  real     clk_phase = 2.5;
  bit      ring_reset;
  int      access;
  bit      is_read;
  bit      is_table;
  int      first_step;
  int      last_step;
  string   wrong = "";
`ifdef RUN_LEVELS
  bit      scheme_run_levels = 1'b1;
`else
  bit      scheme_run_levels = 1'b0;
`endif
  realtime skew = 0.05;
  bit      trace = 1'b0;
  int      serial = 0;

  // checks and their tally
  string names [$];
  int    evaluated [$];
  int    missed [$];
  string required [$];
  int    misses = 0;
  int    shown = 0;

  function automatic int check_index(input string name);
    foreach (names[i]) begin
      if (names[i] == name) return i;
    end
    names.push_back(name);
    evaluated.push_back(0);
    missed.push_back(0);
    return names.size() - 1;
  endfunction

  // string literals of a ternary are padded to one width, so text is chosen here
  function automatic string pick(input bit condition, input string yes, input string no);
    if (condition) return yes;
    return no;
  endfunction

  function automatic bit flip(input string name);
    return wrong == name;
  endfunction

  task automatic finish_run();
    int index;
    foreach (required[i]) begin
      index = check_index(required[i]);
      if (evaluated[index] == 0) begin
        misses++;
        $display("MISS %s: never evaluated", required[i]);
      end
    end
    foreach (names[i]) begin
      $display("check %s: %0d evaluated, %0d missed", names[i], evaluated[i], missed[i]);
    end
    if (misses == 0) $display("RACE CASE %s %s %s PASS", reset_name, case_name, access_name);
    else $display("RACE CASE %s %s %s FAIL, %0d misses", reset_name, case_name, access_name, misses);
    $finish;
  endtask

  string where = "";

  task automatic check(input string name, input bit ok, input string text);
    int index;
    index = check_index(name);
    evaluated[index]++;
    if (!ok) begin
      missed[index]++;
      misses++;
      shown++;
      if (shown <= 40) begin
        $display("MISS %s at %0.3f ns: %s%s%s", name, $realtime, where, text,
                 pick(flip(name), ", against a deliberately wrong expectation", ""));
      end
      if (wrong != "") finish_run();
    end
  endtask

  // reset groups
  //
  // flops that share one reset net are split by forcing a group to its reset
  // value at its own instant and releasing the force once the real reset on
  // the pin holds it, so that groups of one net see the reset on either side
  // of an edge
  string group_names [$];
  int    core_group;

`ifdef RUN_LEVELS
  task automatic make_groups();
    if (ring_reset) group_names = {"ring reset synchronizer in the clk domain", "ring domain"};
    else group_names = {"core reset synchronizer in the ring_clk domain", "core domain"};
    core_group = ring_reset ? -1 : 1;
  endtask

  task force_group(input int group);
    if (ring_reset) begin
      case (group)
        0: begin
          force dut.u_ring_reset_core.release_first = 1'b0;
          force dut.u_ring_reset_core.release_second = 1'b0;
        end
        1: begin
          force dut.u_ring_reset.release_first = 1'b0;
          force dut.u_ring_reset.release_second = 1'b0;
        end
      endcase
    end else begin
      case (group)
        0: begin
          force dut.u_core_reset_ring.release_first = 1'b0;
          force dut.u_core_reset_ring.release_second = 1'b0;
        end
        1: begin
          force dut.u_core_reset.release_first = 1'b0;
          force dut.u_core_reset.release_second = 1'b0;
        end
      endcase
    end
  endtask

  task release_group(input int group);
    if (ring_reset) begin
      case (group)
        0: begin
          release dut.u_ring_reset_core.release_first;
          release dut.u_ring_reset_core.release_second;
        end
        1: begin
          release dut.u_ring_reset.release_first;
          release dut.u_ring_reset.release_second;
        end
      endcase
    end else begin
      case (group)
        0: begin
          release dut.u_core_reset_ring.release_first;
          release dut.u_core_reset_ring.release_second;
        end
        1: begin
          release dut.u_core_reset.release_first;
          release dut.u_core_reset.release_second;
        end
      endcase
    end
  endtask
`else
  task automatic make_groups();
    if (ring_reset) begin
      group_names = {"request synchronizer", "request_seen", "held_write", "held_address and held_data",
                     "answer_toggle", "table_issued", "ring domain"};
      core_group = -1;
    end else begin
      group_names = {"answer synchronizer", "request_toggle", "pending", "frame_request", "core domain"};
      core_group = 4;
    end
  endtask

  task force_group(input int group);
    if (ring_reset) begin
      case (group)
        0: begin
          force dut.u_config.u_request_sync.first_stage = 1'b0;
          force dut.u_config.u_request_sync.q = 1'b0;
        end
        1: force dut.u_config.request_seen = 1'b0;
        2: force dut.u_config.held_write = 1'b0;
        3: begin
          force dut.u_config.held_address = 16'h0;
          force dut.u_config.held_data = 32'h0;
        end
        4: force dut.u_config.answer_toggle = 1'b0;
        5: force dut.u_config.table_issued = 1'b0;
        6: begin
          force dut.u_ring_reset.release_first = 1'b0;
          force dut.u_ring_reset.release_second = 1'b0;
        end
      endcase
    end else begin
      case (group)
        0: begin
          force dut.u_ring_node.u_answer_sync.first_stage = 1'b0;
          force dut.u_ring_node.u_answer_sync.q = 1'b0;
        end
        1: force dut.u_ring_node.request_toggle = 1'b0;
        2: force dut.u_ring_node.pending = 1'b0;
        3: force dut.u_ring_node.frame_request = 1'b0;
        4: begin
          force dut.u_core_reset.release_first = 1'b0;
          force dut.u_core_reset.release_second = 1'b0;
        end
      endcase
    end
  endtask

  task release_group(input int group);
    if (ring_reset) begin
      case (group)
        0: begin
          release dut.u_config.u_request_sync.first_stage;
          release dut.u_config.u_request_sync.q;
        end
        1: release dut.u_config.request_seen;
        2: release dut.u_config.held_write;
        3: begin
          release dut.u_config.held_address;
          release dut.u_config.held_data;
        end
        4: release dut.u_config.answer_toggle;
        5: release dut.u_config.table_issued;
        6: begin
          release dut.u_ring_reset.release_first;
          release dut.u_ring_reset.release_second;
        end
      endcase
    end else begin
      case (group)
        0: begin
          release dut.u_ring_node.u_answer_sync.first_stage;
          release dut.u_ring_node.u_answer_sync.q;
        end
        1: release dut.u_ring_node.request_toggle;
        2: release dut.u_ring_node.pending;
        3: release dut.u_ring_node.frame_request;
        4: begin
          release dut.u_core_reset.release_first;
          release dut.u_core_reset.release_second;
        end
      endcase
    end
  endtask
`endif

  // splits: one group early and the rest late, then, with more than two
  // groups, one group late and the rest early
  int    split_early [$];
  string split_names [$];

  task automatic make_splits();
    int mask;
    make_groups();
    foreach (group_names[g]) begin
      split_early.push_back(1 << g);
      split_names.push_back({group_names[g], " early, the rest late"});
    end
    if (group_names.size() > 2) begin
      foreach (group_names[g]) begin
        mask = (1 << group_names.size()) - 1;
        split_early.push_back(mask & ~(1 << g));
        split_names.push_back({group_names[g], " late, the rest early"});
      end
    end
  endtask

  // design state
  //
  // every register, table word and readback field is peeked after each point,
  // because reading them through the ring would take longer than the sweep and
  // would pass through the ring node whose reset is under test. compare_peeks
  // reads a few of them through the ring once the sweep is done
  localparam int BEFORE = 0;
  localparam int AFTER = 1;
  localparam int REGISTERS = 113;

  logic [31:0] registers [2][REGISTERS];
  logic [15:0] count [2];
  logic [7:0]  number [2];
  logic [31:0] readback [2];
  logic [7:0]  reads [2];
  logic        pending [2];
  logic [31:0] table_before [TABLES][256];

  function automatic logic [31:0] table_word(input int t, input int w);
    case (t)
      0: return dut.u_level1.u_bank0.u_ram.mem[w];
      1: return dut.u_level1.u_bank1.u_ram.mem[w];
      2: return dut.u_level2.u_bank0.u_ram.mem[w];
      3: return dut.u_level2.u_bank1.u_ram.mem[w];
      4: return dut.u_level3.u_bank0.u_ram.mem[w];
      5: return dut.u_level3.u_bank1.u_ram.mem[w];
      6: return dut.u_level4.u_bank0.u_ram.mem[w];
      7: return dut.u_level4.u_bank1.u_ram.mem[w];
      8: return dut.u_ppt.u_ram.u_ram.mem[w];
      default: return dut.u_xat.u_ram.u_ram.mem[w];
    endcase
  endfunction

  // registers in one list: CONTROL, PORT_DEFAULT, MATCHER, ROOT
  function automatic logic [31:0] register_now(input int index);
    int p;
    if (index == 0) return {31'h0, dut.u_config.enable};
    if (index < 33) begin
      p = index - 1;
      return {8'h0, dut.u_config.default_action[p], 4'h0, dut.u_config.default_vid[p]};
    end
    if (index < 49) return {15'h0, dut.u_config.matcher_enable[index - 33], dut.u_config.matcher_type[index - 33]};
    return {16'h0, dut.u_root.entries[index - 49]};
  endfunction

  function automatic void peek(input int side);
    for (int r = 0; r < REGISTERS; r++) registers[side][r] = register_now(r);
    count[side] = dut.u_config.write_count;
    number[side] = dut.u_ring_node.readback_number;
    readback[side] = dut.u_ring_node.readback_data;
    reads[side] = dut.u_ring_node.read_count;
    pending[side] = dut.u_ring_node.pending;
  endfunction

  function automatic void save_tables();
    for (int t = 0; t < TABLES; t++)
      for (int w = 0; w < 256; w++) table_before[t][w] = table_word(t, w);
  endfunction

  // ring
  logic [16:0] seen [$];
  logic [63:0] outgoing [$];
  logic [63:0] replies [$];

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) seen.push_back({ring_out_sof, ring_out_data});
  end

  function automatic logic [63:0] frame(input logic [3:0] command, input logic [7:0] node, input logic [15:0] address,
                                        input logic [31:0] data);
    return {command, 4'h0, node, address, data};
  endfunction

  function automatic logic [1:0] status(input logic [63:0] words);
    return words[59:58];
  endfunction

  function automatic void collect();
    logic [63:0] words;
    logic [16:0] word;
    int position;
    replies.delete();
    position = -1;
    foreach (seen[i]) begin
      word = seen[i];
      if (word[16]) begin
        replies.push_back(64'h0);
        position = 0;
      end
      if (position >= 0 && position < 4) begin
        words = replies[replies.size() - 1];
        words[63 - 16 * position -: 16] = word[15:0];
        replies[replies.size() - 1] = words;
        position++;
      end
    end
  endfunction

  task automatic drive_word(input logic sof, input logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_sof = sof;
    ring_in_data = data;
  endtask

  task automatic drive_idle();
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_sof = 1'b0;
  endtask

  task automatic send_frames();
    logic [63:0] words;
    seen.delete();
    foreach (outgoing[i]) begin
      words = outgoing[i];
      for (int w = 0; w < 4; w++) drive_word(w == 0, words[63 - 16 * w -: 16]);
    end
    drive_idle();
    @(negedge ring_clk);
    collect();
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    outgoing = {frame(COMMAND_WRITE, NODE, address, data)};
    send_frames();
    check("setup", replies.size() == 1 && (status(replies[0]) == ACCEPTED) ^ flip("setup"),
          $sformatf("write of %04h: %0d frames back, status %0d", address, replies.size(), status(replies[0])));
  endtask

  // the third frame after a read carries its answer
  task automatic ring_read(input logic [15:0] address, output logic [47:0] answer);
    logic [63:0] words;
    outgoing = {frame(COMMAND_READ, NODE, address, 32'h0), frame(COMMAND_WRITE, OTHER_NODE, 16'h0, 32'h0),
                frame(COMMAND_WRITE, OTHER_NODE, 16'h0, 32'h0), frame(COMMAND_READBACK, NODE, 16'h0, 32'h0)};
    send_frames();
    words = replies.size() == 4 ? replies[3] : 64'hx;
    check("setup", replies.size() == 4 && status(replies[0]) == ACCEPTED && status(words) == ACCEPTED,
          $sformatf("read of %04h: %0d frames back", address, replies.size()));
    answer = words[47:0];
  endtask

  // the state that every point starts from
  logic [31:0] baseline_default [32];

  function automatic logic [31:0] default_value(input int port, input int version);
    return {8'h0, 8'(16 * port + version), 4'h0, 12'(256 * port + version)};
  endfunction

  task automatic program_baseline();
    ring_write(CONTROL, 32'h1);
    ring_write(PORT_DEFAULT + 16'd4, baseline_default[4]);
    ring_write(PORT_DEFAULT + 16'd6, baseline_default[6]);
    ring_write(MATCHER + 16'd1, 32'h0001_88A8);
    ring_write(ROOT + 16'd5, 32'h0000_8051);
    ring_write(PORT_DEFAULT + TARGET_PORT, default_value(TARGET_PORT, serial % 200 + 1));
    if (access == ACCESS_TABLE_READ) ring_write(XAT + TARGET_WORD, {8'(serial), 8'h3C, 8'(~serial), 8'h96});

    // the XAT takes a write twelve cycles after its slot edge
    repeat (24) @(posedge clk);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (6) @(negedge ring_clk);
    for (int p = 0; p < 32; p++) baseline_default[p] = 32'h0;
    baseline_default[4] = default_value(4, 0);
    baseline_default[6] = default_value(6, 0);
    for (int w = 60; w < 68; w++) ring_write(XAT + 16'(w), {16'hA000, 16'(w)});
    program_baseline();
  endtask

  // the access of every point
  logic [15:0] target_address;
  logic [31:0] target_data;

  function automatic logic [31:0] target_value(input int side);
    if (access == ACCESS_LEVEL_READ) return table_word(LEVEL4_TABLE, TARGET_WORD);
    if (is_table) return table_word(XAT_TABLE, TARGET_WORD);
    return registers[side][TARGET_PORT + 1];
  endfunction

  function automatic logic [63:0] access_frame();
    if (is_read) return frame(COMMAND_READ, NODE, target_address, 32'h0);
    return frame(COMMAND_WRITE, NODE, target_address, target_data);
  endfunction

  // edges of the natural run, as seen by the monitors
  realtime count_edge;
  realtime table_edge;
  realtime load_edge;
  realtime toggle_edge;
  realtime complete_edge;
  realtime sync_edge;
  logic [15:0] last_count;
  logic [31:0] last_word;
  logic [31:0] last_answer;
  logic        last_toggle;
  logic        last_sync;
  logic [7:0]  last_number;

  always @(posedge clk) begin
    #0.01;
    if (dut.u_config.write_count !== last_count) count_edge = $realtime - 0.01;
    if (dut.u_config.answer_data !== last_answer) load_edge = $realtime - 0.01;
    if (dut.u_config.answer_toggle !== last_toggle) toggle_edge = $realtime - 0.01;
    if (dut.u_config.request_sync !== last_sync) sync_edge = $realtime - 0.01;
    last_count = dut.u_config.write_count;
    last_answer = dut.u_config.answer_data;
    last_toggle = dut.u_config.answer_toggle;
    last_sync = dut.u_config.request_sync;
  end

  // the macro writes at the falling edge after the rising edge that takes the write
  always @(negedge clk) begin
    #0.01;
    if (table_word(XAT_TABLE, TARGET_WORD) !== last_word) table_edge = $realtime - 0.01 - CLK_HALF_PS / 1000.0;
    last_word = table_word(XAT_TABLE, TARGET_WORD);
  end

  always @(posedge ring_clk) begin
    #0.01;
    if (dut.u_ring_node.readback_number !== last_number) complete_edge = $realtime - 0.01;
    last_number = dut.u_ring_node.readback_number;
  end

  // natural timing, in clk periods after the first clk edge after word 3 is taken,
  // and in ring_clk edges from the answer toggle to the completion
  int apply_cycles;
  int macro_cycles;
  int load_cycles;
  int sync_cycles;
  int toggle_cycles;
  int complete_edges;

  function automatic int cycles_after(input realtime base, input realtime t);
    return $rtoi((t - base) / CLK_PERIOD + 1000.5) - 1000;
  endfunction

  // one point: the access, and the reset brought to each group at its own instant
  realtime word3;
  realtime clk_base;

  task automatic send_access(input logic [63:0] words);
    for (int w = 0; w < 4; w++) begin
      if (w > 0) @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_sof = w == 0;
      ring_in_data = words[63 - 16 * w -: 16];
    end
    drive_idle();
  endtask

  // a negative delay would wait for ever
  task automatic wait_until(input realtime t);
    if (t > $realtime) #(t - $realtime);
  endtask

  task automatic apply_reset(input int early, input realtime early_at, input realtime late_at);
    wait_until(early_at);
    foreach (group_names[g]) begin
      if (early[g]) force_group(g);
    end
    wait_until(late_at);
    if (ring_reset) ring_rst_n = 1'b0;
    else rst_n = 1'b0;
    #0.01;
    foreach (group_names[g]) begin
      if (early[g]) release_group(g);
    end
  endtask

  task automatic start_access(input bit with_reset, input int early, input int step, output realtime early_at,
                              output realtime late_at);
    realtime base;
    realtime period;
    realtime instant;
    @(negedge ring_clk);
    word3 = $realtime + 3 * RING_PERIOD + RING_PERIOD / 2;
    clk_base = clk_edge_after(word3);
    base = ring_reset ? clk_base : word3;
    period = ring_reset ? CLK_PERIOD : RING_PERIOD;
    if (step % 4 == 0) instant = base + (step / 4) * period;
    else instant = base + step * period / 4.0;
    early_at = early != 0 ? instant - skew : instant;
    late_at = early != 0 ? instant + skew : instant;
    fork
      send_access(access_frame());
      if (with_reset) apply_reset(early, early_at, late_at);
    join
  endtask

  task automatic settle(input bit with_reset, input realtime late_at);
    if (with_reset) begin
      wait_until(late_at + 3 * RING_PERIOD);
      @(negedge ring_clk);
      #1.3;
      if (ring_reset) ring_rst_n = 1'b1;
      else rst_n = 1'b1;
    end
    repeat (8) @(negedge ring_clk);
    repeat (40) @(posedge clk);
  endtask

  // the run without a reset gives the edges that the outcome rules count from
  task automatic reference_point();
    logic [31:0] old;
    logic [31:0] value;
    realtime unused_early;
    realtime unused_late;
    serial++;
    target_data = default_value(TARGET_PORT, serial % 200 + 1);
    if (is_table) target_data = {8'(serial), 8'h5A, 8'(~serial), 8'hC3};
    peek(BEFORE);
    old = target_value(BEFORE);
    start_access(1'b0, 0, 0, unused_early, unused_late);
    settle(1'b0, 0.0);
    peek(AFTER);
    value = target_value(AFTER);
    if (is_read) begin
      check("reference", (number[AFTER] == reads[BEFORE] + 8'd1 && readback[AFTER] === old) ^ flip("reference"),
            $sformatf("read of %04h without a reset: number %0d, data %08h, expected %0d and %08h", target_address,
                      number[AFTER], readback[AFTER], reads[BEFORE] + 8'd1, old));
      load_cycles = cycles_after(clk_base, load_edge);
      toggle_cycles = cycles_after(clk_base, toggle_edge);
      complete_edges = 0;
      while (ring_edge_after(toggle_edge, complete_edges + 1) <= complete_edge + 0.001) complete_edges++;
      $display("reference %s: answer word loaded %0d clk edges and answer toggle %0d clk edges after the first clk edge after word 3, completion at the %0d ring_clk edge after the toggle",
               access_name, load_cycles, toggle_cycles, complete_edges);
    end else begin
      check("reference", (value === target_data && count[AFTER] == count[BEFORE] + 16'd1) ^ flip("reference"),
            $sformatf("write of %04h without a reset: %08h, WRITE_COUNT %0d, expected %08h and %0d", target_address, value,
                      count[AFTER], target_data, count[BEFORE] + 16'd1));
      apply_cycles = cycles_after(clk_base, count_edge);
      macro_cycles = cycles_after(clk_base, table_edge);
      sync_cycles = cycles_after(clk_base, sync_edge);
      if (access == ACCESS_TABLE)
        $display("reference table write: slot edge %0d and macro edge %0d clk edges after the first clk edge after word 3",
                 apply_cycles, macro_cycles);
      else $display("reference register write: applied %0d clk edges after the first clk edge after word 3", apply_cycles);
    end
  endtask

  function automatic bit baseline_intact();
    return register_now(0) === 32'h1 && register_now(5) === baseline_default[4] && register_now(7) === baseline_default[6] &&
           register_now(34) === 32'h0001_88A8 && register_now(54) === 32'h0000_8051;
  endfunction

  function automatic string describe_register(input int index);
    if (index == 0) return "CONTROL";
    if (index < 33) return $sformatf("PORT_DEFAULT[%0d] (%04h)", index - 1, PORT_DEFAULT + 16'(index - 1));
    if (index < 49) return $sformatf("MATCHER[%0d] (%04h)", index - 33, MATCHER + 16'(index - 33));
    return $sformatf("ROOT[%0d] (%04h)", index - 49, ROOT + 16'(index - 49));
  endfunction

  function automatic string table_name(input int t);
    if (t < 8) return $sformatf("level %0d bank %0d", t / 2 + 1, t % 2);
    if (t == 8) return "PPT";
    return "XAT";
  endfunction

  int applied_points;
  int dropped_points;

  task automatic sweep_point(input int split, input int step);
    logic [31:0] old;
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] reset_value;
    realtime early_at;
    realtime late_at;
    realtime first_at;
    realtime core_at;
    realtime apply_at;
    realtime macro_at;
    realtime load_at;
    realtime complete_at;
    int early;
    int required_outcome;
    bit applied;
    bit completed;
    string changes;
    string rule;
    string group_text;
    string data_text;
    string base_text;
    string edge_text;

    // core registers after a core reset, and the read's answer, start each point anew
    serial++;
    if (!ring_reset || is_read || !baseline_intact()) program_baseline();
    target_data = default_value(TARGET_PORT, serial % 200 + 1);
    if (is_table) target_data = {8'(serial), 8'h5A, 8'(~serial), 8'hC3};
    peek(BEFORE);
    save_tables();
    old = target_value(BEFORE);

    early = split >= 0 ? split_early[split] : 0;
    if (trace) $display("point %0d, split %0d, from %0.3f ns", step, split, $realtime);
    start_access(1'b1, early, step, early_at, late_at);
    settle(1'b1, late_at);
    peek(AFTER);
    value = target_value(AFTER);

    group_text = "every group at once";
    if (split >= 0) group_text = split_names[split];
    if (ring_reset) base_text = "clk cycles from the first clk edge after word 3";
    else base_text = "ring_clk cycles from the ring_clk edge that takes word 3";
    if (is_read) data_text = $sformatf("read of %04h", target_address);
    else data_text = $sformatf("write to %04h <- %08h", target_address, target_data);
    where = $sformatf("%s reset at %0.2f %s, %s, %s: ", reset_name, step / 4.0, base_text, group_text, data_text);

    first_at = early_at;
    core_at = core_group >= 0 && early[core_group] ? early_at : late_at;
    if (core_group < 0) core_at = late_at;
    apply_at = clk_base + apply_cycles * CLK_PERIOD;
    macro_at = clk_base + macro_cycles * CLK_PERIOD;
    load_at = clk_base + load_cycles * CLK_PERIOD;
    complete_at = ring_edge_after(clk_base + toggle_cycles * CLK_PERIOD, complete_edges);

    // the target holds its old or its new word, whole. a core reset puts the
    // register back to 0, while the tables keep what they hold
    reset_value = 32'h0;
    applied = !is_read && value === target_data && target_data !== old;
    if (!ring_reset && !is_table) begin
      check("whole", value === (reset_value ^ (flip("whole") ? 32'h1 : 32'h0)),
            $sformatf("PORT_DEFAULT[%0d] holds %08h after the core reset, expected its reset value 0", TARGET_PORT, value));
    end else if (is_read) begin
      check("whole", value === (old ^ (flip("whole") ? 32'h1 : 32'h0)),
            $sformatf("%04h holds %08h after a read, was %08h", target_address, value, old));
    end else begin
      check("whole", value === (target_data ^ (flip("whole") ? 32'h1 : 32'h0)) || value === (old ^ (flip("whole") ? 32'h1 : 32'h0)),
            $sformatf("%04h holds %08h, neither the old %08h nor the new %08h", target_address, value, old, target_data));
    end

    // every other register and table word: unchanged by a ring reset, at the
    // reset value after a core reset (tables are never reset)
    changes = "";
    for (int r = 0; r < REGISTERS; r++) begin
      if (r == TARGET_PORT + 1) continue;
      expected = ring_reset ? registers[BEFORE][r] : 32'h0;
      if (r == 0 && flip("others")) expected = ~expected & 32'h1;
      if (registers[AFTER][r] !== expected)
        changes = {changes, $sformatf(" %s %08h -> %08h (expected %08h);", describe_register(r), registers[BEFORE][r],
                                      registers[AFTER][r], expected)};
    end
    for (int t = 0; t < TABLES; t++)
      for (int w = 0; w < 256; w++) begin
        if (t == XAT_TABLE && w == TARGET_WORD && is_table) continue;
        if (table_word(t, w) !== table_before[t][w])
          changes = {changes, $sformatf(" %s word %0d %08h -> %08h;", table_name(t), w, table_before[t][w], table_word(t, w))};
      end
    check("others", changes == "", {"registers or table words changed by no whole request:", changes});

    // write count
    if (ring_reset) expected = 32'(count[BEFORE] + (applied ? 16'd1 : 16'd0));
    else expected = 32'h0;
    if (flip("count")) expected++;
    check("count", 32'(count[AFTER]) === expected,
          $sformatf("WRITE_COUNT %0d (was %0d), expected %0d with the write %s", count[AFTER], count[BEFORE], expected,
                    pick(applied, "applied", "not applied")));

    // readback register, read number and pending
    check("pending", pending[AFTER] === flip("pending"), $sformatf("pending %b after the reset", pending[AFTER]));
    completed = 1'b0;
    if (ring_reset) begin
      check("readback", {number[AFTER], readback[AFTER], reads[AFTER]} === (flip("readback") ? 48'h1 : 48'h0),
            $sformatf("readback number %0d, data %08h, read count %0d after a ring reset, expected all 0", number[AFTER],
                      readback[AFTER], reads[AFTER]));
    end else if (!is_read) begin
      check("readback", {number[AFTER], readback[AFTER], reads[AFTER]} === ({number[BEFORE], readback[BEFORE], reads[BEFORE]} ^
                        (flip("readback") ? 48'h1 : 48'h0)),
            $sformatf("readback number %0d, data %08h, read count %0d, was %0d, %08h, %0d with no read in flight",
                      number[AFTER], readback[AFTER], reads[AFTER], number[BEFORE], readback[BEFORE], reads[BEFORE]));
    end else begin
      completed = number[AFTER] == reads[BEFORE] + 8'd1;
      check("readback", (completed && reads[AFTER] == reads[BEFORE] + 8'd1 ||
                         {number[AFTER], readback[AFTER]} === {number[BEFORE], readback[BEFORE]} &&
                         (reads[AFTER] == reads[BEFORE] || reads[AFTER] == reads[BEFORE] + 8'd1)) ^ flip("readback"),
            $sformatf("readback number %0d, data %08h, read count %0d, was %0d, %08h, %0d", number[AFTER], readback[AFTER],
                      reads[AFTER], number[BEFORE], readback[BEFORE], reads[BEFORE]));
      if (completed) begin
        check("answer", readback[AFTER] === (old ^ (flip("answer") ? 32'h1 : 32'h0)),
              $sformatf("the read completed with %08h, while %04h held %08h", readback[AFTER], target_address, old));
      end
    end

    // outcome by position
    //
    // a ring reset lets the core apply an access at the first or second clk
    // edge and drops it from the fourth, counted from the earliest group for
    // the first rule and from the pin for the second, and either outcome is
    // accepted in between. a core reset cancels a table write that falls more
    // than one cycle before the macro's edge and lets it complete otherwise. a
    // read must complete when its completion came before any group saw the core
    // reset, and must be dropped when the core domain was reset before the
    // answer word's load, since the node never takes a reset value as an answer.
    // a read under a ring reset and a register write under a core reset have no
    // outcome to see, because the reset clears what they would change
    required_outcome = OUTCOME_EITHER;
    rule = "";
    edge_text = pick(access == ACCESS_TABLE, "slot", "apply");
    if (ring_reset && !is_read) begin
      if (clk_edges_between(first_at, apply_at) <= 2) begin
        required_outcome = OUTCOME_APPLIED;
        rule = $sformatf("its %s edge is edge %0d after the earliest group", edge_text,
                         clk_edges_between(first_at, apply_at));
      end else if (clk_edges_between(late_at, apply_at) >= 4) begin
        required_outcome = OUTCOME_DROPPED;
        rule = $sformatf("its %s edge is edge %0d after the pin", edge_text,
                         clk_edges_between(late_at, apply_at));
      end
    end else if (!ring_reset && access == ACCESS_TABLE) begin
      if (core_at > macro_at - CLK_PERIOD + 0.2) begin
        required_outcome = OUTCOME_APPLIED;
        rule = $sformatf("the core domain saw the reset %0.2f ns before the macro's edge", macro_at - core_at);
      end else if (core_at < macro_at - CLK_PERIOD - 0.2) begin
        required_outcome = OUTCOME_DROPPED;
        rule = $sformatf("the core domain saw the reset %0.2f ns before the macro's edge", macro_at - core_at);
      end
    end else if (!ring_reset && is_read) begin
      applied = completed;
      if (complete_at < first_at) begin
        required_outcome = OUTCOME_APPLIED;
        rule = "it completes before any group sees the reset";
      end else if (load_at > core_at) begin
        required_outcome = OUTCOME_DROPPED;
        rule = "the core domain was reset before the answer word's load";
      end
    end
    if (required_outcome != OUTCOME_EITHER) begin
      if (flip("outcome")) required_outcome = OUTCOME_APPLIED + OUTCOME_DROPPED - required_outcome;
      check("outcome", applied == (required_outcome == OUTCOME_APPLIED),
            $sformatf("%s, while it must be %s because %s", pick(applied, "applied", "dropped"),
                      pick(required_outcome == OUTCOME_APPLIED, "applied", "dropped"), rule));
    end
    if (applied) applied_points++;
    else dropped_points++;
    if (trace) $display("  %s number %0d -> %0d, data %08h -> %08h, reads %0d -> %0d, pending %b, target %08h -> %08h, count %0d -> %0d",
                        where, number[BEFORE], number[AFTER], readback[BEFORE], readback[AFTER], reads[BEFORE], reads[AFTER],
                        pending[AFTER], old, value, count[BEFORE], count[AFTER]);
    where = "";
  endtask

  // peeks against reads through the ring
  task automatic compare_peeks();
    logic [47:0] answer;
    logic [15:0] addresses [4];
    logic [31:0] peeked [4];
    if (!ring_reset) program_baseline();
    peek(BEFORE);
    addresses[0] = CONTROL;
    addresses[1] = WRITE_COUNT;
    addresses[2] = PORT_DEFAULT + 16'(TARGET_PORT);
    addresses[3] = XAT + 16'(TARGET_WORD);
    peeked[0] = registers[BEFORE][0];
    peeked[1] = {16'h0, count[BEFORE]};
    peeked[2] = registers[BEFORE][TARGET_PORT + 1];
    peeked[3] = table_word(XAT_TABLE, TARGET_WORD);
    foreach (addresses[i]) begin
      ring_read(addresses[i], answer);
      peek(AFTER);
      check("peek", answer === {8'h00, reads[AFTER], peeked[i] ^ (flip("peek") ? 32'h1 : 32'h0)},
            $sformatf("%04h reads %08h as read %0d through the ring, and the peek gives %08h as read %0d", addresses[i],
                      answer[31:0], answer[39:32], peeked[i], reads[AFTER]));
    end
  endtask

  // node state the write-after-read case waits on
  function automatic bit node_running();
`ifdef RUN_LEVELS
    return dut.u_ring_node.core_run === 1'b1;
`else
    return dut.u_ring_node.core_rst_ring_n === 1'b1;
`endif
  endfunction

  // word 3 goes to the ring_clk edge whose next clk edge lies closest to
  // clk_phase after it. the two clocks drift by 10 ps every 200 ns, so a
  // fixed choice of ring_clk edge would not keep one phase over a long run
  task automatic align_word3();
    realtime candidate;
    real     offset;
    real     error;
    real     best;
    int      best_wait;
    @(negedge ring_clk);
    best = 1.0e9;
    best_wait = 0;
    for (int j = 0; j < 4; j++) begin
      candidate = $realtime + (3 + j) * RING_PERIOD + RING_PERIOD / 2;
      offset = clk_edge_after(candidate) - candidate;
      error = offset > clk_phase ? offset - clk_phase : clk_phase - offset;
      if (CLK_PERIOD - error < error) error = CLK_PERIOD - error;
      if (error < best) begin
        best = error;
        best_wait = j;
      end
    end
    repeat (best_wait) @(negedge ring_clk);
    word3 = $realtime + 3 * RING_PERIOD + RING_PERIOD / 2;
    clk_base = clk_edge_after(word3);
  endtask

  task automatic pulse_core_reset(input realtime fall_at, input realtime rise_at);
    wait_until(fall_at);
    rst_n = 1'b0;
    wait_until(rise_at);
    rst_n = 1'b1;
  endtask

  // write after a read around a short core reset
  //
  // a read frame is accepted before rst_n falls, and its word 3 is taken at
  // the first, second or third ring_clk edge after the fall. two write frames
  // follow, the first with word 0 at the first edge at which the node can
  // accept it. a write that comes back with status 1 is posted when its word
  // 3 is taken and must be applied, the read is dropped because its answer
  // comes after the fall, and nothing else changes
  localparam real FALL_STEP = 3.125;
  localparam int  LENGTHS = 6;

  function automatic real pulse_length(input int index);
    case (index)
      0: return 2.0;
      1: return 5.0;
      2: return 12.0;
      3: return 30.0;
      4: return 60.0;
      default: return 100.0;
    endcase
  endfunction

  realtime write_edge;
  int      write_found;

  // wait for the node to refuse frames for the reset and then to take them
  // again with nothing pending. the released node can take frames again
  // before the read's word 3, so the writes also wait for the read frame
  task automatic send_writes(input realtime fall_at, input logic [63:0] first, input logic [63:0] second);
    bit refused_seen;
    logic [63:0] words;
    write_found = 0;
    refused_seen = 1'b0;
    wait_until(fall_at);
    for (int n = 0; n < 40 && write_found == 0; n++) begin
      @(negedge ring_clk);
      if (!node_running()) refused_seen = 1'b1;
      else if (refused_seen && dut.u_ring_node.pending === 1'b0 && $realtime > word3) write_found = 1;
    end
    if (write_found == 0) return;
    write_edge = $realtime + RING_PERIOD / 2;
    for (int f = 0; f < 2; f++) begin
      words = f == 0 ? first : second;
      for (int w = 0; w < 4; w++) begin
        if (f > 0 || w > 0) @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_sof = w == 0;
        ring_in_data = words[63 - 16 * w -: 16];
      end
    end
    drive_idle();
  endtask

`ifdef RUN_LEVELS
  // imitates the first flop of the node's core_run_sync resolving to its old
  // value at the first ring_clk edge after the fall
  task automatic hold_node_run(input realtime fall_at);
    wait_until(ring_edge_after(fall_at, 1) + 0.01);
    force dut.u_ring_node.core_run_sync = 2'b11;
    #(RING_PERIOD / 2);
    release dut.u_ring_node.core_run_sync;
  endtask
`endif

  int early_points;
  int early_completed;
  int early_posted;
  int early_late_points;
  real early_phase_low = 1.0e9;
  real early_phase_high = -1.0e9;

  task automatic write_after_read_point(input int position, input real length, input bit late);
    logic [31:0] old;
    logic [63:0] read_words;
    logic [63:0] first;
    logic [63:0] second;
    logic [15:0] write_address [2];
    logic [31:0] write_data [2];
    int          write_register [2];
    bit          write_accepted [2];
    bit          read_accepted;
    int          accepted;
    int          word3_edge;
    int          release_edges;
    realtime     fall_at;
    realtime     rise_at;
    real         phase;
    bit          completed;
    bit          dropped;
    bit          written;
    logic [31:0] expected;
    logic [63:0] words;
    string       changes;

    serial++;
    if (access == ACCESS_READ) begin
      ring_write(PORT_DEFAULT + TARGET_PORT, default_value(TARGET_PORT, serial % 200 + 1));
      repeat (4) @(posedge clk);
    end
    peek(BEFORE);
    save_tables();
    old = target_value(BEFORE);

    write_address[0] = PORT_DEFAULT + TARGET_PORT;
    write_data[0] = default_value(TARGET_PORT, serial % 200 + 101);
    write_register[0] = TARGET_PORT + 1;
    write_address[1] = MATCHER_TARGET;
    write_data[1] = {15'h0, 1'b1, 16'h9000 + 16'(serial)};
    write_register[1] = 33 + 1;
    first = frame(COMMAND_WRITE, NODE, write_address[0], write_data[0]);
    second = frame(COMMAND_WRITE, NODE, write_address[1], write_data[1]);
    read_words = access_frame();

    // the pulse never falls on a ring_clk edge, and word 0 of the read is
    // taken 2.6 ns or more before it
    align_word3();
    phase = clk_base - word3;
    fall_at = word3 - 0.4 - position * FALL_STEP;
    rise_at = fall_at + length;
    word3_edge = 0;
    while (ring_edge_after(fall_at, word3_edge + 1) <= word3 + 0.001) word3_edge++;
    seen.delete();
    write_found = 0;
    fork
      send_access(read_words);
      pulse_core_reset(fall_at, rise_at);
      send_writes(fall_at, first, second);
`ifdef RUN_LEVELS
      if (late) hold_node_run(fall_at);
`endif
    join
    settle(1'b0, 0.0);
    collect();
    peek(AFTER);

    release_edges = 0;
    while (ring_edge_after(rise_at, release_edges + 1) <= write_edge + 0.001) release_edges++;
    where = $sformatf("rst_n low for %0.1f ns from %0.3f ns, %0.3f ns before word 3 of a read of %04h (word 3 at ring_clk edge %0d after the fall%s), clk phase %0.2f ns, first write word 0 at edge %0d after the release: ",
                      length, fall_at, word3 - fall_at, target_address, word3_edge,
                      pick(late, ", node's first core_run flop late", ""), phase, release_edges);

    // frames as they came back
    read_accepted = 1'b0;
    write_accepted[0] = 1'b0;
    write_accepted[1] = 1'b0;
    foreach (replies[i]) begin
      words = replies[i];
      if (words[63:60] == COMMAND_READ && words[47:32] == target_address) read_accepted = status(words) == ACCEPTED;
      for (int f = 0; f < 2; f++)
        if (words[63:60] == COMMAND_WRITE && words[47:32] == write_address[f] && status(words) == ACCEPTED)
          write_accepted[f] = 1'b1;
    end
    accepted = int'(write_accepted[0]) + int'(write_accepted[1]);
    check("first_accept", (write_found == 1 && read_accepted && write_accepted[0]) ^ flip("first_accept"),
          $sformatf("read frame %s, node %s, first write frame %s", pick(read_accepted, "accepted", "not accepted"),
                    pick(write_found == 1, "took frames again", "never took frames again"),
                    pick(write_accepted[0], "accepted", "not accepted")));

    // every accepted write applied whole
    for (int f = 0; f < 2; f++) begin
      if (!write_accepted[f]) continue;
      written = registers[AFTER][write_register[f]] === write_data[f];
      check("posted", written ^ flip("posted"),
            $sformatf("write %0d of %04h <- %08h came back with status 1, and the register holds %08h", f + 1,
                      write_address[f], write_data[f], registers[AFTER][write_register[f]]));
    end
    expected = accepted;
    if (flip("tally")) expected++;
    check("tally", 32'(count[AFTER]) === expected,
          $sformatf("WRITE_COUNT %0d after the reset, expected %0d for the accepted writes", count[AFTER], expected));

    // nothing applied that was not sent
    changes = "";
    for (int r = 0; r < REGISTERS; r++) begin
      expected = 32'h0;
      if (r == write_register[0] && write_accepted[0]) continue;
      if (r == write_register[1] && write_accepted[1]) continue;
      if (r == 0 && flip("unsent")) expected = 32'h1;
      if (registers[AFTER][r] !== expected)
        changes = {changes, $sformatf(" %s %08h (expected %08h);", describe_register(r), registers[AFTER][r], expected)};
    end
    for (int t = 0; t < TABLES; t++)
      for (int w = 0; w < 256; w++)
        if (table_word(t, w) !== table_before[t][w])
          changes = {changes, $sformatf(" %s word %0d %08h -> %08h;", table_name(t), w, table_before[t][w], table_word(t, w))};
    check("unsent", changes == "", {"changed by no accepted write:", changes});

    // the read: rst_n falls before its word 3, so its answer is loaded after
    // the fall and must be dropped, with pending clear and the readback
    // register as it was
    completed = number[AFTER] == reads[BEFORE] + 8'd1;
    dropped = {number[AFTER], readback[AFTER]} === {number[BEFORE], readback[BEFORE]};
    check("read_outcome", (dropped && (reads[AFTER] == reads[BEFORE] || reads[AFTER] == reads[BEFORE] + 8'd1) &&
                           pending[AFTER] === 1'b0) ^ flip("read_outcome"),
          $sformatf("readback number %0d, data %08h, read count %0d, pending %b, was %0d, %08h, %0d (old word %08h), expected the read dropped",
                    number[AFTER], readback[AFTER], reads[AFTER], pending[AFTER], number[BEFORE], readback[BEFORE],
                    reads[BEFORE], old));
    where = "";

    early_points++;
    if (completed) early_completed++;
    if (reads[AFTER] != reads[BEFORE]) early_posted++;
    if (late) early_late_points++;
    if (phase < early_phase_low) early_phase_low = phase;
    if (phase > early_phase_high) early_phase_high = phase;
  endtask

  task automatic write_after_read_case();
    realtime to_edge;
    for (int position = first_step; position <= last_step; position++) begin
      for (int l = 0; l < LENGTHS; l++) begin
        write_after_read_point(position, pulse_length(l), 1'b0);

        // a fall within a quarter clk period of the next ring_clk edge is
        // run again with the node seeing it one edge late
        to_edge = (0.4 + position * FALL_STEP) - RING_PERIOD * $floor((0.4 + position * FALL_STEP) / RING_PERIOD);
        if (scheme_run_levels && to_edge < CLK_PERIOD / 4) write_after_read_point(position, pulse_length(l), 1'b1);
      end
    end
    $display("core reset, write_after_read %s: %0d points, pulse falls at %0d to %0d steps of %0.3f ns before word 3, %0d pulse lengths from %0.0f to %0.0f ns, clk phase %0.2f to %0.2f ns, %0d with the node's first flop late, %0d reads posted, %0d completed",
             access_name, early_points, first_step, last_step, FALL_STEP, LENGTHS, pulse_length(0), pulse_length(LENGTHS - 1),
             early_phase_low, early_phase_high, early_late_points, early_posted, early_completed);
  endtask

  // short core reset just before a register write leaves the request
  // synchronizer
  //
  // rst_n is low for 1 ns and rises just before clk edge X, at which the
  // write's toggle comes out of u_request_sync. the write is captured at X+1
  // and decoded at X+2. the first flop of u_config.core_run_sync samples the
  // reset at X, once resolved as the simulator gives it and once forced to
  // its old value for one cycle. either way the register holds its reset
  // value or the whole written value, and WRITE_COUNT is 0 or 1 to match
  int short_applied;
  int short_dropped;

  task automatic short_pulse_point(input real margin, input bit late);
    logic [31:0] value;
    logic [31:0] expected;
    realtime     sync_at;
    realtime     rise_at;
    realtime     fall_at;
    bit          placed;
    bit          applied;
    string       changes;
    string       place_text;

    serial++;
    program_baseline();
    target_data = default_value(TARGET_PORT, serial % 200 + 1);
    peek(BEFORE);
    save_tables();

    @(negedge ring_clk);
    word3 = $realtime + 3 * RING_PERIOD + RING_PERIOD / 2;
    clk_base = clk_edge_after(word3);
    sync_at = clk_base + sync_cycles * CLK_PERIOD;
    rise_at = sync_at - margin;
    fall_at = rise_at - 1.0;
    placed = 1'b0;
    fork
      send_access(frame(COMMAND_WRITE, NODE, target_address, target_data));
      pulse_core_reset(fall_at, rise_at);
      begin
        wait_until(sync_at + 0.01);
        placed = dut.u_config.request_sync !== dut.u_config.request_seen && dut.core_rst_n === 1'b0;
        place_text = $sformatf("after the edge request_sync %b, request_seen %b, core_rst_n %b", dut.u_config.request_sync,
                               dut.u_config.request_seen, dut.core_rst_n);
`ifdef RUN_LEVELS
        if (late) begin
          force dut.u_config.core_run_sync = 2'b11;
          #(CLK_PERIOD / 2);
          release dut.u_config.core_run_sync;
        end
`else
        if (late) placed = 1'b0;
`endif
      end
    join
    settle(1'b0, 0.0);
    peek(AFTER);
    value = registers[AFTER][TARGET_PORT + 1];

    where = $sformatf("rst_n low from %0.3f to %0.3f ns, %0.2f ns before the clk edge at %0.3f ns where the toggle of a write of %04h <- %08h leaves the synchronizer, first core_run flop %s: ",
                      fall_at, rise_at, margin, sync_at, target_address, target_data,
                      pick(late, "forced to its old value", "as simulated"));
    check("short_place", placed ^ flip("short_place"),
          {place_text, ", expected the toggle just out of the synchronizer and the core in reset",
           pick(late && !scheme_run_levels, ", and this RTL has no core_run_sync to force", "")});

    applied = value === target_data;
    expected = applied ? 32'd1 : 32'd0;
    check("short_write", ((value === 32'h0 || applied) && 32'(count[AFTER]) === expected) ^ flip("short_write"),
          $sformatf("PORT_DEFAULT[%0d] holds %08h and WRITE_COUNT is %0d, expected 0 and 0 or %08h and 1", TARGET_PORT,
                    value, count[AFTER], target_data));

    changes = "";
    for (int r = 0; r < REGISTERS; r++) begin
      expected = 32'h0;
      if (r == TARGET_PORT + 1) continue;
      if (r == 0 && flip("short_others")) expected = 32'h1;
      if (registers[AFTER][r] !== expected)
        changes = {changes, $sformatf(" %s %08h (expected %08h);", describe_register(r), registers[AFTER][r], expected)};
    end
    for (int t = 0; t < TABLES; t++)
      for (int w = 0; w < 256; w++)
        if (table_word(t, w) !== table_before[t][w])
          changes = {changes, $sformatf(" %s word %0d %08h -> %08h;", table_name(t), w, table_before[t][w], table_word(t, w))};
    check("short_others", changes == "", {"not at the reset value or changed by no request:", changes});

    $display("  short pulse %0.2f ns before the edge, first core_run flop %s: write %s", margin,
             pick(late, "late", "as simulated"), pick(applied, "applied at the third clk edge", "dropped"));
    where = "";
    if (applied) short_applied++;
    else short_dropped++;
  endtask

  task automatic short_pulse_case();
    real margins [4] = '{0.5, 1.0, 2.0, 3.0};
    for (int late = 0; late < 2; late++)
      foreach (margins[i]) short_pulse_point(margins[i], late[0]);
    $display("core reset, short_pulse: %0d points, %0d applied, %0d dropped", 2 * $size(margins), short_applied,
             short_dropped);
  endtask

  // frames right after a ring reset release
  //
  // ring_rst_n rises 1 ns before ring_clk edge R1, and a write frame starts
  // at edge R1 to R5. words taken at R1 and R2 are dropped, one taken at R3
  // may be, and framing restarts at the next sof, so a frame whose sof is
  // dropped is neither decoded nor forwarded. with the first flop of
  // u_ring_reset forced to 0 at R1, as a late resolution would leave it, the
  // node is still in reset at R3, and a frame starting there must be dropped.
  // a frame starting at R4 or later is handled
  int release_dropped;
  int release_taken;

  task automatic ring_release_point(input int sof_edge, input bit late);
    logic [31:0] value;
    logic [31:0] expected;
    logic [63:0] sent;
    realtime     edge1;
    realtime     release_at;
    bit          forwarded;
    bit          handled;
    bit          untouched;
    string       changes;
    string       outcome_text;

    serial++;
    if (!baseline_intact()) program_baseline();
    target_data = default_value(TARGET_PORT, serial % 200 + 1);
    sent = frame(COMMAND_WRITE, NODE, target_address, target_data);
    peek(BEFORE);
    save_tables();

    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    edge1 = $realtime + RING_PERIOD / 2;
    release_at = edge1 - 1.0;
    seen.delete();
    fork
      begin
        wait_until(release_at);
        ring_rst_n = 1'b1;
      end
      if (late) begin
        wait_until(edge1 - 0.5);
        force dut.u_ring_reset.release_first = 1'b0;
        wait_until(edge1 + 0.01);
        release dut.u_ring_reset.release_first;
      end
      begin
        repeat (sof_edge - 1) @(negedge ring_clk);
        send_access(sent);
      end
    join
    settle(1'b0, 0.0);
    collect();
    peek(AFTER);
    value = registers[AFTER][TARGET_PORT + 1];

    forwarded = seen.size() != 0;
    handled = replies.size() == 1 && seen.size() == 4 && replies[0] === {sent[63:60], ACCEPTED, sent[57:0]} &&
              value === target_data && count[AFTER] == count[BEFORE] + 16'd1;
    untouched = !forwarded && value === registers[BEFORE][TARGET_PORT + 1] && count[AFTER] == count[BEFORE];
    changes = "";
    for (int r = 0; r < REGISTERS; r++) begin
      if (r == TARGET_PORT + 1) continue;
      if (registers[AFTER][r] !== registers[BEFORE][r])
        changes = {changes, $sformatf(" %s %08h -> %08h;", describe_register(r), registers[BEFORE][r], registers[AFTER][r])};
    end
    for (int t = 0; t < TABLES; t++)
      for (int w = 0; w < 256; w++)
        if (table_word(t, w) !== table_before[t][w])
          changes = {changes, $sformatf(" %s word %0d %08h -> %08h;", table_name(t), w, table_before[t][w], table_word(t, w))};
    outcome_text = $sformatf("%0d words forwarded, %0d frames, PORT_DEFAULT[%0d] %08h -> %08h, WRITE_COUNT %0d -> %0d%s%s",
                             seen.size(), replies.size(), TARGET_PORT, registers[BEFORE][TARGET_PORT + 1], value,
                             count[BEFORE], count[AFTER], pick(changes == "", "", ", other changes:"), changes);
    where = $sformatf("ring_rst_n released 1 ns before R1 at %0.3f ns%s, write of %04h <- %08h with sof at R%0d: ",
                      edge1, pick(late, " with u_ring_reset's first flop forced to 0 at R1", ""), target_address,
                      target_data, sof_edge);

    if (sof_edge <= 2 || sof_edge == 3 && late) begin
      check("release_drop", (untouched && changes == "") ^ flip("release_drop"),
            {"the frame must be dropped, neither decoded nor forwarded: ", outcome_text});
    end else if (sof_edge == 3) begin
      check("release_whole", (handled && changes == "" || untouched && changes == "") ^ flip("release_whole"),
            {"the frame may be dropped or handled, but whole: ", outcome_text});
    end else begin
      check("release_take", (handled && changes == "") ^ flip("release_take"),
            {"the frame must be forwarded with status 1 and applied once: ", outcome_text});
    end
    $display("  sof at R%0d%s: %s", sof_edge, pick(late, ", first flop late", ""),
             pick(handled, "handled", pick(untouched, "dropped", "neither")));
    where = "";
    if (handled) release_taken++;
    else release_dropped++;
  endtask

  task automatic ring_release_case();
    for (int late = 0; late < 2; late++)
      for (int sof_edge = 1; sof_edge <= 5; sof_edge++) ring_release_point(sof_edge, late[0]);
    $display("ring reset, ring_release: 10 points, %0d handled, %0d dropped", release_taken, release_dropped);
  endtask

  // core reset on the load of a read's answer word
  //
  // the answer word of a register read is loaded at clk edge k, rst_n falls
  // just before k, so the word is the reset value, and a ring_clk edge
  // follows k within a fraction of a ns. answer_toggle leaves the core at
  // k + 1, so even with the node's first core_run flop resolving late at
  // that ring_clk edge, core_run falls before the toggle has crossed and the
  // read is dropped. the fall and the ring_clk edge are swept in quarter clk
  // periods around that alignment. a read whose word was loaded before the
  // fall may complete, with the word that the register held before it
  localparam real SENDER_FALL_NS = 0.2;
  localparam real SENDER_RING_NS = 0.3;

  int sender_points;
  int sender_late_points;
  int sender_completed;
  int sender_dropped;

  // called at a ring_clk rising edge, and returns at the second falling edge,
  // where a frame whose word 3 is then taken word3_to_clk_ps before a clk
  // edge can start
  task automatic set_word3_phase(input longint word3_to_clk_ps);
    longint word3_ps;
    longint period_ps;
    period_ps = 2 * CLK_HALF_PS;
    word3_ps = to_ps($realtime) + RING_HALF_PS + 2 * RING_HALF_PS + 7 * RING_HALF_PS;
    ring_delay_ps = ((CLK_HALF_PS - word3_ps - word3_to_clk_ps) % period_ps + period_ps) % period_ps;
    @(negedge ring_clk);
    @(negedge ring_clk);
  endtask

  task automatic sender_point(input int fall_step, input int ring_step, input bit late);
    logic [31:0] old;
    logic [1:0]  node_run_before;
    logic        node_input_before;
    longint      word3_to_clk_ps;
    longint      ring_after_ps;
    realtime     load_at;
    realtime     fall_at;
    realtime     ring_at;
    realtime     first_edge;
    realtime     seen_ring_at;
    bit          loaded;
    bit          placed;
    bit          completed;
    bit          dropped;
    bit          before_fall;
    string       place_text;

    serial++;
    program_baseline();
    peek(BEFORE);
    save_tables();
    old = target_value(BEFORE);

    // word 3 goes where the ring_clk edge one period after it falls
    // ring_after_ps from the load
    ring_after_ps = to_ps(SENDER_RING_NS + ring_step * CLK_PERIOD / 4);
    word3_to_clk_ps = 2 * RING_HALF_PS - load_cycles * 2 * CLK_HALF_PS - ring_after_ps;
    @(posedge ring_clk);
    set_word3_phase(word3_to_clk_ps);
    word3 = $realtime + 3 * RING_PERIOD + RING_PERIOD / 2;
    clk_base = clk_edge_after(word3);
    load_at = clk_base + load_cycles * CLK_PERIOD;
    ring_at = load_at + ring_after_ps / 1000.0;
    fall_at = load_at - SENDER_FALL_NS - fall_step * CLK_PERIOD / 4;
    first_edge = ring_edge_after(fall_at, 1);
    loaded = 1'b0;
    seen_ring_at = 0.0;
    node_run_before = 2'bxx;
    node_input_before = 1'bx;
    fork
      send_access(access_frame());
      begin
        wait_until(fall_at);
        rst_n = 1'b0;
      end
      begin
        wait_until(load_at - 0.01);
        loaded = dut.u_config.register_access === 1'b1 && dut.u_config.held_write === 1'b0;
      end
      begin
        wait_until(ring_at - 0.05);
        @(posedge ring_clk);
        seen_ring_at = $realtime;
      end
      begin
        wait_until(first_edge - 0.01);
        node_input_before = dut.core_rst_ring_n;
`ifdef RUN_LEVELS
        node_run_before = dut.u_ring_node.core_run_sync;
`endif
      end
`ifdef RUN_LEVELS
      if (late) hold_node_run(fall_at);
`endif
    join
    settle(1'b1, fall_at);
    peek(AFTER);

    // the released RTL clears the core end at the fall, so there a load after
    // the fall is not looked for
    before_fall = load_at < fall_at;
    placed = seen_ring_at > ring_at - 0.002 && seen_ring_at < ring_at + 0.002 &&
             clk_base - word3 > 0.0 && clk_base - word3 <= CLK_PERIOD &&
             (loaded || !scheme_run_levels && !before_fall) && reads[AFTER] == reads[BEFORE] + 8'd1;
    if (late) placed = placed && node_input_before === 1'b0 && node_run_before === 2'b11;
    place_text = $sformatf("word 3 %0.3f ns before the first clk edge, ring_clk edge at %0.3f ns, answer word %s at the clk edge, read %s, before the first ring_clk edge after the fall core_rst_ring_n %b and core_run_sync %b",
                           clk_base - word3, seen_ring_at, pick(loaded, "loaded", "not loaded"),
                           pick(reads[AFTER] == reads[BEFORE] + 8'd1, "posted", "not posted"), node_input_before,
                           node_run_before);
    where = $sformatf("rst_n falls at %0.3f ns, %0.3f ns %s the clk edge at %0.3f ns that loads the answer word of a read of %04h (%08h before the fall), ring_clk edge %0.3f ns %s that clk edge, first ring_clk edge %0.3f ns after the fall, node's first core_run flop %s: ",
                      fall_at, before_fall ? fall_at - load_at : load_at - fall_at, pick(before_fall, "after", "before"),
                      load_at, target_address, old, ring_at < load_at ? load_at - ring_at : ring_at - load_at,
                      pick(ring_at < load_at, "before", "after"), first_edge - fall_at,
                      pick(late, "forced to its old value for one ring_clk cycle", "as simulated"));
    check("sender_place", placed ^ flip("sender_place"), {place_text, ", expected the point placed as planned"});

    // a reset or partly reset word never completes the read
    completed = number[AFTER] == reads[BEFORE] + 8'd1;
    dropped = {number[AFTER], readback[AFTER]} === {number[BEFORE], readback[BEFORE]};
    check("sender_answer", ((dropped || completed && before_fall && readback[AFTER] === old) && pending[AFTER] === 1'b0) ^
                           flip("sender_answer"),
          $sformatf("readback number %0d, data %08h, pending %b, was %0d, %08h, expected the read dropped%s",
                    number[AFTER], readback[AFTER], pending[AFTER], number[BEFORE], readback[BEFORE],
                    pick(before_fall, $sformatf(" or completed with %08h", old), "")));
    if (trace) $display("  %s number %0d -> %0d, data %08h -> %08h", where, number[BEFORE], number[AFTER],
                        readback[BEFORE], readback[AFTER]);
    where = "";

    sender_points++;
    if (late) sender_late_points++;
    if (completed) sender_completed++;
    else sender_dropped++;
  endtask

  // a fall that lies within a quarter clk period of the next ring_clk edge is
  // run again with the node's first core_run flop late, the rule of the
  // write-after-read case
  task automatic answer_sender_case();
    real to_edge;
    for (int fall_step = -1; fall_step <= 3; fall_step++)
      for (int ring_step = -1; ring_step <= 2; ring_step++) begin
        sender_point(fall_step, ring_step, 1'b0);
        to_edge = SENDER_RING_NS + SENDER_FALL_NS + (ring_step + fall_step) * CLK_PERIOD / 4;
        to_edge = to_edge - RING_PERIOD * $floor(to_edge / RING_PERIOD);
        if (scheme_run_levels && to_edge < CLK_PERIOD / 4) sender_point(fall_step, ring_step, 1'b1);
      end
    $display("core reset, answer_sender: %0d points, rst_n falling from %0.2f ns after to %0.2f ns before the answer word's load, ring_clk edge from %0.2f ns before to %0.2f ns after it, %0d with the node's first core_run flop late, %0d completed, %0d dropped",
             sender_points, CLK_PERIOD / 4 - SENDER_FALL_NS, SENDER_FALL_NS + 3 * CLK_PERIOD / 4,
             CLK_PERIOD / 4 - SENDER_RING_NS, SENDER_RING_NS + 2 * CLK_PERIOD / 4, sender_late_points, sender_completed,
             sender_dropped);
  endtask

  initial begin
    int steps;
    void'($value$plusargs("reset=%s", reset_name));
    void'($value$plusargs("access=%s", access_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("clk_phase_ns=%f", clk_phase));
    void'($value$plusargs("wrong=%s", wrong));
    void'($value$plusargs("skew_ns=%f", skew));
    trace = $test$plusargs("trace");
    ring_reset = reset_name == "ring";
    access = ACCESS_REGISTER;
    if (access_name == "table") access = ACCESS_TABLE;
    if (access_name == "read") access = ACCESS_READ;
    if (access_name == "table_read") access = ACCESS_TABLE_READ;
    if (access_name == "level_read") access = ACCESS_LEVEL_READ;
    is_read = access == ACCESS_READ || access == ACCESS_TABLE_READ || access == ACCESS_LEVEL_READ;
    is_table = access == ACCESS_TABLE || access == ACCESS_TABLE_READ || access == ACCESS_LEVEL_READ;
    target_address = is_table ? XAT + 16'(TARGET_WORD) : PORT_DEFAULT + 16'(TARGET_PORT);
    if (access == ACCESS_LEVEL_READ) target_address = LEVEL4 + 16'(TARGET_WORD);

    // windows in quarter cycles of the receiving clock, clk for the ring reset
    // and ring_clk for the core reset. each starts before word 3 is taken and
    // ends after the access has been applied, or the read has completed
    if (ring_reset) begin
      first_step = -8;
      last_step = access == ACCESS_TABLE ? 32 : access == ACCESS_READ ? 24 : access == ACCESS_TABLE_READ ? 100 : 20;
    end else begin
      first_step = -4;
      last_step = access == ACCESS_REGISTER ? 8 : access == ACCESS_TABLE_READ ? 44 : 24;
    end

    // fall positions of the write-after-read case, in steps before word 3,
    // cover three ring_clk periods
    if (case_name == "write_after_read") begin
      first_step = 0;
      last_step = 47;
    end
    void'($value$plusargs("first=%d", first_step));
    void'($value$plusargs("last=%d", last_step));
    if (case_name == "sweep" && (reset_name != "ring" && reset_name != "core" || access_name != "register" &&
        access_name != "table" && access_name != "read" && access_name != "table_read") ||
        case_name == "write_after_read" && (reset_name != "core" || !is_read) ||
        case_name == "short_pulse" && (reset_name != "core" || access_name != "register") ||
        case_name == "ring_release" && (reset_name != "ring" || access_name != "register") ||
        case_name == "answer_sender" && (reset_name != "core" || access_name != "read") ||
        case_name != "sweep" && case_name != "write_after_read" && case_name != "short_pulse" &&
        case_name != "ring_release" && case_name != "answer_sender") begin
      $display("unknown run %s %s %s: +case=sweep with +reset=ring or core and +access=register, table, read or table_read, +case=write_after_read with +reset=core and +access=read, table_read or level_read, +case=short_pulse with +reset=core +access=register, +case=ring_release with +reset=ring +access=register, or +case=answer_sender with +reset=core +access=read",
               reset_name, case_name, access_name);
      misses++;
      finish_run();
    end

    if (case_name != "sweep") begin
      if (case_name == "write_after_read") required = {"setup", "first_accept", "posted", "tally", "unsent", "read_outcome", "peek"};
      if (case_name == "short_pulse") required = {"reference", "setup", "short_place", "short_write", "short_others", "peek"};
      if (case_name == "ring_release") required = {"setup", "release_drop", "release_whole", "release_take", "peek"};
      if (case_name == "answer_sender") required = {"reference", "setup", "sender_place", "sender_answer", "peek"};
      power_up();
      if (access == ACCESS_LEVEL_READ) begin
        ring_write(LEVEL4 + 16'(TARGET_WORD), 32'h4C00_0040);
        repeat (24) @(posedge clk);
      end
      if (case_name == "write_after_read") write_after_read_case();
      if (case_name == "short_pulse") begin
        reference_point();
        short_pulse_case();
      end
      if (case_name == "ring_release") ring_release_case();
      if (case_name == "answer_sender") begin
        reference_point();
        answer_sender_case();
      end
      compare_peeks();
      finish_run();
    end

    required = {"reference", "setup", "whole", "others", "count", "pending", "readback", "peek"};
    if (ring_reset && !is_read || !ring_reset && access != ACCESS_REGISTER) required.push_back("outcome");
    if (!ring_reset && is_read) required.push_back("answer");

    make_splits();
    power_up();
    reference_point();

    // splits straddle each edge of the receiving clock, and the points between
    // edges bring the reset to every group at once
    steps = 0;
    for (int step = first_step; step <= last_step; step++) begin
      if (step % 4 == 0) begin
        foreach (split_early[s]) begin
          sweep_point(s, step);
          steps++;
        end
      end else begin
        sweep_point(-1, step);
        steps++;
      end
    end
    $display("%s reset, %s: %0d points from %0d to %0d quarter cycles, %0d splits at each edge, %0d applied or completed, %0d dropped",
             reset_name, access_name, steps, first_step, last_step, split_early.size(), applied_points, dropped_points);

    compare_peeks();
    finish_run();
  end

endmodule
