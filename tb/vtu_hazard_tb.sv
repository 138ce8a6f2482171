`timescale 1ns/1ps

module vtu_hazard_tb;

  localparam logic [3:0]  COMMAND_WRITE = 4'd1;
  localparam logic [3:0]  COMMAND_READ = 4'd2;
  localparam logic [3:0]  COMMAND_READBACK = 4'd3;
  localparam logic [7:0]  NODE = 8'h56;
  localparam logic [7:0]  OTHER_NODE = 8'h21;
  localparam logic [1:0]  ACCEPTED = 2'd1;
  localparam logic [1:0]  BUSY = 2'd2;
  localparam logic [1:0]  REFUSED = 2'd3;
  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] WRITE_COUNT = 16'h0001;
  localparam logic [15:0] INFO = 16'h0002;
  localparam logic [15:0] ROOT = 16'h0100;
  localparam logic [15:0] PORT_DEFAULT = 16'h0200;
  localparam logic [15:0] MATCHER = 16'h0300;
  localparam logic [15:0] LEVEL1 = 16'h1000;
  localparam logic [15:0] PPT = 16'h1800;
  localparam logic [15:0] XAT = 16'h1A00;
  localparam int          ROOT_BITS = 6;

  localparam int MOVE_NONE = 0;
  localparam int MOVE_BEFORE = 1;
  localparam int MOVE_AFTER = 2;

  localparam int ROLE_ACCEPT = 0;
  localparam int ROLE_READ = 1;
  localparam int ROLE_BUSY = 2;
  localparam int ROLE_EITHER = 3;
  localparam int ROLE_ANSWER = 4;

  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic         in_a_valid = 1'b0;
  logic         in_b_valid = 1'b0;
  logic [255:0] in_a_data = {96'h0, 16'h0800, 144'h0};
  logic [255:0] in_b_data = {96'h0, 16'h8100, 16'h0064, 16'h0800, 112'h0};
  logic [4:0]   in_a_port = 5'd0;
  logic [4:0]   in_b_port = 5'd1;
  logic [13:0]  in_a_len = 14'd64;
  logic [13:0]  in_b_len = 14'd64;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_sof = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic [16:0]  scan_in = '0;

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
    .in_a_valid(in_a_valid),
    .in_a_ready(in_a_ready),
    .in_a_data(in_a_data),
    .in_a_port(in_a_port),
    .in_a_len(in_a_len),
    .out_a_valid(out_a_valid),
    .out_a_data(out_a_data),
    .out_a_port(out_a_port),
    .out_a_len(out_a_len),
    .out_a_len_delta(out_a_len_delta),
    .in_b_valid(in_b_valid),
    .in_b_ready(in_b_ready),
    .in_b_data(in_b_data),
    .in_b_port(in_b_port),
    .in_b_len(in_b_len),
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
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int      test_case = 0;
  string   wrong = "";
  int      edge_order = MOVE_AFTER;
  realtime clk_half = 6.668;
  realtime ring_half = 25.005;
  realtime ring_phase = 8.335;

  // checks and their tally
  string names [$];
  int    evaluated [$];
  int    missed [$];
  string required [$];
  int    misses = 0;

  function automatic int check_index(input string name);
    foreach (names[i]) begin
      if (names[i] == name) return i;
    end
    names.push_back(name);
    evaluated.push_back(0);
    missed.push_back(0);
    return names.size() - 1;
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
    if (misses == 0) $display("HAZARD CASE %0d PASS", test_case);
    else $display("HAZARD CASE %0d FAIL, %0d misses", test_case, misses);
    $finish;
  endtask

  task automatic check(input string name, input bit ok, input string text);
    int    index;
    string detail;
    detail = text;
    index = check_index(name);
    evaluated[index]++;
    if (!ok) begin
      missed[index]++;
      misses++;
      if (flip(name)) detail = {detail, ", against a deliberately wrong expectation"};
      $display("MISS %s at %0.3f ns: %s", name, $realtime, detail);
      if (wrong != "") finish_run();
    end
  endtask

  // each clock can move a reset pin in the time step of its rising edge, either
  // before the edge, so that the edge sees the new value, or after every process
  // that the edge wakes has run
  realtime clk_rise = 0.0;
  int      clk_move = MOVE_NONE;
  bit      clk_move_core;
  bit      clk_move_ring;
  logic    clk_move_value;
  int      ring_edge = -1;
  int      ring_move = MOVE_NONE;
  bit      ring_move_core;
  bit      ring_move_ring;
  logic    ring_move_value;

  initial begin
    clk = 1'b0;
    forever begin
      #(clk_half);
      if (clk_move == MOVE_BEFORE) begin
        if (clk_move_core) rst_n = clk_move_value;
        if (clk_move_ring) ring_rst_n = clk_move_value;
      end
      clk_rise = $realtime;
      clk = 1'b1;
      if (clk_move == MOVE_AFTER) begin
        if (clk_move_core) rst_n <= clk_move_value;
        if (clk_move_ring) ring_rst_n <= clk_move_value;
      end
      clk_move = MOVE_NONE;
      #(clk_half);
      clk = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("case=%d", test_case));
    if (test_case == 1) ring_phase = 11.435;
    void'($value$plusargs("ring_phase_ns=%f", ring_phase));
    void'($value$plusargs("ring_half_ns=%f", ring_half));
    if ($test$plusargs("wrong=edges")) ring_phase = ring_phase + 1.0;
    ring_clk = 1'b0;
    #(ring_phase);
    forever begin
      #(ring_half);
      if (ring_move == MOVE_BEFORE) begin
        if (ring_move_core) rst_n = ring_move_value;
        if (ring_move_ring) ring_rst_n = ring_move_value;
      end
      ring_edge++;
      ring_clk = 1'b1;
      if (ring_move == MOVE_AFTER) begin
        if (ring_move_core) rst_n <= ring_move_value;
        if (ring_move_ring) ring_rst_n <= ring_move_value;
      end
      ring_move = MOVE_NONE;
      #(ring_half);
      ring_clk = 1'b0;
    end
  end

  task automatic wait_ring_edge(input int residue);
    do @(posedge ring_clk); while (ring_edge % 4 != residue);
  endtask

  // with the default phases every fourth ring_clk edge falls on a clk edge, so the
  // pins move at the next such edge and the task returns in its time step
  logic ring_was_valid;

  task automatic move_at_shared_edge(input bit core, input bit ring, input logic value, input int order);
    wait_ring_edge(3);
    @(negedge ring_clk);
    ring_was_valid = ring_out_valid;
    ring_move_core = 1'b0;
    ring_move_ring = ring;
    ring_move_value = value;
    ring_move = ring ? order : MOVE_NONE;
    @(posedge clk);
    @(negedge clk);
    clk_move_core = core;
    clk_move_ring = 1'b0;
    clk_move_value = value;
    clk_move = core ? order : MOVE_NONE;
    @(posedge ring_clk);
    #0;
    check("edges", clk_rise == $realtime, $sformatf("clk rose at %0.3f ns, ring_clk at %0.3f ns", clk_rise, $realtime));
  endtask

  // outputs that must never be unknown once the resets have been applied
  wire [22:0] control = {in_a_ready, in_b_ready, out_a_valid, out_b_valid, ring_out_valid, ring_out_sof, scan_out};

  bit watch_unknown = 1'b0;
  bit watch_ready = 1'b0;
  bit watch_closed = 1'b0;
  bit watch_lanes = 1'b0;
  bit count_slots = 1'b0;
  int slot_cycles = 0;

  always @(negedge clk) begin
    if (watch_unknown) begin
      check("unknown", !$isunknown(control), $sformatf("control outputs %b", control));
    end
    if (watch_ready) begin
      check("ready", in_a_ready === !flip("ready"), $sformatf("in_a_ready %b while ENABLE is set and rst_n is high", in_a_ready));
    end
    if (watch_closed) begin
      check("closed", {in_a_ready, in_b_ready, out_a_valid, out_b_valid} === (flip("closed") ? 4'b1000 : 4'b0000),
            $sformatf("ready a/b %b%b, out valid a/b %b%b after rst_n fell", in_a_ready, in_b_ready, out_a_valid, out_b_valid));
    end
    if (watch_lanes) begin
      check("lanes", {in_a_ready, in_b_ready, out_a_valid, out_b_valid} === (flip("lanes") ? 4'b0111 : 4'b1111),
            $sformatf("ready a/b %b%b, out valid a/b %b%b during a ring reset", in_a_ready, in_b_ready, out_a_valid, out_b_valid));
    end
    if (count_slots && in_b_ready === 1'b0) slot_cycles++;
  end

  // ring
  logic [16:0] seen [$];
  logic [63:0] outgoing [$];
  int          roles [$];
  logic [63:0] replies [$];
  int          reply_words [$];
  int          read_number = 0;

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
    reply_words.delete();
    position = -1;
    foreach (seen[i]) begin
      word = seen[i];
      if (word[16]) begin
        replies.push_back(64'h0);
        reply_words.push_back(0);
        position = 0;
      end
      if (position >= 0 && position < 4) begin
        words = replies[replies.size() - 1];
        words[63 - 16 * position -: 16] = word[15:0];
        replies[replies.size() - 1] = words;
        reply_words[reply_words.size() - 1] = position + 1;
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

  // frames back to back, then the words that came out of the node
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

  task automatic ring_traffic(input int count);
    for (int i = 0; i < count; i++) drive_word(i % 4 == 0, i % 4 == 0 ? {4'h1, 4'h0, OTHER_NODE} : 16'(i));
    drive_idle();
  endtask

  // register and table model
  logic        model_enable;
  logic [15:0] model_count;
  logic [15:0] model_root [64];
  logic [31:0] model_default [32];
  logic [16:0] model_matcher [16];
  logic [15:0] table_address [$];
  logic [31:0] table_word [$];

  function automatic void model_reset();
    model_enable = 1'b0;
    model_count = 16'd0;
    foreach (model_root[i]) model_root[i] = 16'h0;
    foreach (model_default[i]) model_default[i] = 32'h0;
    foreach (model_matcher[i]) model_matcher[i] = 17'h0;
  endfunction

  function automatic bit is_table(input logic [15:0] address);
    return address >= LEVEL1 && address < 16'h1B00;
  endfunction

  function automatic void model_write(input logic [15:0] address, input logic [31:0] data);
    model_count++;
    if (address == CONTROL) model_enable = data[0];
    if (address[15:8] == ROOT[15:8] && address[7:0] < 2 ** ROOT_BITS) model_root[address[5:0]] = data[15:0];
    if (address[15:8] == PORT_DEFAULT[15:8] && address[7:0] < 32) model_default[address[4:0]] = data & 32'h00FF0FFF;
    if (address[15:8] == MATCHER[15:8] && address[7:0] < 16) model_matcher[address[3:0]] = data[16:0];
    if (is_table(address)) begin
      foreach (table_address[i]) begin
        if (table_address[i] == address) begin
          table_word[i] = data;
          return;
        end
      end
      table_address.push_back(address);
      table_word.push_back(data);
    end
  endfunction

  function automatic logic [31:0] model_read(input logic [15:0] address);
    if (address == CONTROL) return {31'h0, model_enable};
    if (address == WRITE_COUNT) return {16'h0, model_count};
    if (address == INFO) return ROOT_BITS;
    if (address[15:8] == ROOT[15:8] && address[7:0] < 2 ** ROOT_BITS) return model_root[address[5:0]];
    if (address[15:8] == PORT_DEFAULT[15:8] && address[7:0] < 32) return model_default[address[4:0]];
    if (address[15:8] == MATCHER[15:8] && address[7:0] < 16) return model_matcher[address[3:0]];
    foreach (table_address[i]) begin
      if (table_address[i] == address) return table_word[i];
    end
    return 32'hx;
  endfunction

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    outgoing = {frame(COMMAND_WRITE, NODE, address, data)};
    send_frames();
    check("setup", replies.size() == 1 && status(replies[0]) == (flip("setup") ? BUSY : ACCEPTED),
          $sformatf("write of %04h not accepted", address));
    model_write(address, data);
  endtask

  // a read, two frames for another node and a readback frame, back to back,
  // since the third frame after a read carries its answer
  task automatic ring_read(input logic [15:0] address, output logic [31:0] data);
    logic [15:0] expected;
    logic [63:0] answer;
    outgoing = {frame(COMMAND_READ, NODE, address, 32'h0), frame(COMMAND_WRITE, OTHER_NODE, 16'h0, 32'h0),
                frame(COMMAND_WRITE, OTHER_NODE, 16'h0, 32'h0), frame(COMMAND_READBACK, NODE, 16'h0, 32'h0)};
    send_frames();
    read_number = (read_number + 1) % 256;
    expected = {8'h00, 8'(read_number + (flip("readback") ? 1 : 0))};
    answer = replies.size() == 4 ? replies[3] : 64'hx;
    data = answer[31:0];
    check("readback", replies.size() == 4 && status(replies[0]) == ACCEPTED && status(answer) == ACCEPTED &&
          answer[47:32] === expected,
          $sformatf("read of %04h: %0d frames back, readback word 1 %04h, expected %04h", address, replies.size(),
                    answer[47:32], expected));
  endtask

  task automatic compare(input string name, input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    ring_read(address, value);
    check(name, value === expected, $sformatf("%04h reads %08h, expected %08h", address, value, expected));
  endtask

  task automatic compare_model(input string name, input logic [15:0] address);
    compare(name, address, model_read(address) ^ (flip(name) ? 32'h1 : 32'h0));
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    model_reset();
    read_number = 0;
  endtask

  function automatic string order_name(input int order);
    if (order == MOVE_BEFORE) return "before the edge";
    if (order == MOVE_AFTER) return "after the edge";
    return "";
  endfunction

  // case 1: ring reset swept across the core's capture of a request
  int serial = 0;

  task automatic sweep_point(input bit table_write, input int step, input int order);
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] old;
    logic [31:0] value;
    logic [31:0] expected_new;
    logic [31:0] expected_old;
    logic [15:0] count;
    realtime     first_edge;
    realtime     reset_time;
    bit          applied;
    int          low_cycles;
    int          low_expected;
    string       label;

    serial++;
    address = table_write ? XAT + 16'd64 : PORT_DEFAULT + 16'd5;
    data = table_write ? {8'(serial), 8'h5A, 8'(~serial), 8'hC3} : {8'h00, 8'(serial), 4'h0, 12'(serial * 3 + 1)};
    old = model_read(address);

    // word 3 is taken 3.1 ns after a clk edge
    wait_ring_edge(0);
    for (int w = 0; w < 4; w++) drive_word(w == 0, 16'(frame(COMMAND_WRITE, NODE, address, data) >> (48 - 16 * w)));
    @(posedge ring_clk);
    slot_cycles = 0;
    count_slots = 1'b1;
    first_edge = clk_rise + 2 * clk_half;
    reset_time = first_edge + step * clk_half / 2;
    fork
      drive_idle();
      begin
        if (order == MOVE_NONE) begin
          #(reset_time - $realtime);
          ring_rst_n = 1'b0;
        end else begin
          #(reset_time - clk_half - $realtime);
          clk_move_core = 1'b0;
          clk_move_ring = 1'b1;
          clk_move_value = 1'b0;
          clk_move = order;
          @(posedge clk);
        end
      end
    join
    repeat (3) @(negedge ring_clk);
    count_slots = 1'b0;
    low_cycles = slot_cycles;
    ring_rst_n = 1'b1;
    read_number = 0;
    repeat (4) @(negedge ring_clk);

    ring_read(address, value);
    expected_new = data ^ (flip("target") ? 32'h1 : 32'h0);
    expected_old = old ^ (flip("target") ? 32'h1 : 32'h0);
    applied = value === expected_new;
    check("target", applied || value === expected_old,
          $sformatf("%04h reads %08h, neither the old %08h nor the new %08h", address, value, expected_old, expected_new));
    if (value === data) model_write(address, data);

    ring_read(WRITE_COUNT, value);
    count = value[15:0];
    expected_new = 32'(model_count + (flip("count") ? 1 : 0));
    check("count", value === expected_new, $sformatf("WRITE_COUNT %0d, expected %0d", value, expected_new));
    compare("control", CONTROL, flip("control") ? 32'h0 : 32'h1);
    compare_model("neighbour", address - 16'd1);
    compare_model("neighbour", address + 16'd1);

    if (table_write) begin
      low_expected = (applied ? 1 : 0) + (flip("slot") ? 1 : 0);
      check("slot", applied ? low_cycles == low_expected : low_cycles <= 1 + low_expected && low_cycles >= low_expected,
            $sformatf("in_b_ready low for %0d cycles, write applied %b", low_cycles, applied));
    end

    label = "register";
    if (table_write) label = "table";
    label = {label, $sformatf(" offset %0.2f clk", step / 4.0)};
    if (order != MOVE_NONE) label = {label, ", reset ", order_name(order)};
    if (applied) label = {label, ": applied"};
    else label = {label, ": dropped"};
    $display("case 1 %s, WRITE_COUNT %0d, in_b_ready low %0d cycles", label, count, low_cycles);
  endtask

  task automatic ring_reset_sweep();
    power_up();
    ring_write(CONTROL, 32'h1);
    ring_write(PORT_DEFAULT + 16'd4, 32'h0044_0444);
    ring_write(PORT_DEFAULT + 16'd6, 32'h0066_0666);
    for (int w = 63; w <= 65; w++) ring_write(XAT + 16'(w), {16'hA000, 16'(w)});
    repeat (4) @(negedge clk);
    watch_ready = 1'b1;

    for (int table_write = 0; table_write < 2; table_write++) begin
      for (int step = -3; step <= 28; step++) begin
        if (step % 4 == 0) begin
          sweep_point(table_write, step, MOVE_BEFORE);
          sweep_point(table_write, step, MOVE_AFTER);
        end else begin
          sweep_point(table_write, step, MOVE_NONE);
        end
      end
    end

    compare_model("registers", CONTROL);
    compare_model("registers", WRITE_COUNT);
    compare_model("registers", INFO);
    for (int i = 0; i < 2 ** ROOT_BITS; i++) compare_model("registers", ROOT + 16'(i));
    for (int i = 0; i < 32; i++) compare_model("registers", PORT_DEFAULT + 16'(i));
    for (int i = 0; i < 16; i++) compare_model("registers", MATCHER + 16'(i));
    watch_ready = 1'b0;
  endtask

  // case 2: write frames back to back at the nominal clock ratio
  task automatic add(input int role, input logic [3:0] command, input logic [15:0] address);
    serial++;
    outgoing.push_back(frame(command, NODE, address, {8'(serial), 8'(serial * 7), 8'(~serial), 8'(serial + 51)}));
    roles.push_back(role);
  endtask

  task automatic burst(input int index);
    logic [15:0] base;
    logic [15:0] table_base;
    logic [15:0] written [$];
    logic [63:0] sent;
    logic [63:0] got;
    logic [31:0] answer;
    logic [15:0] expected_word;
    realtime     phase;
    int          frames;
    int          accepted;
    int          busy;
    logic [1:0]  expected_status;

    base = PORT_DEFAULT + 16'(8 * index);
    table_base = XAT + 16'(16 * index);
    outgoing.delete();
    roles.delete();
    add(ROLE_ACCEPT, COMMAND_WRITE, base);
    add(ROLE_ACCEPT, COMMAND_WRITE, table_base + 16'd1);
    add(ROLE_ACCEPT, COMMAND_WRITE, MATCHER + 16'(index));
    add(ROLE_ACCEPT, COMMAND_WRITE, LEVEL1 + 16'(16 * index));
    add(ROLE_ACCEPT, COMMAND_WRITE, ROOT + 16'(8 * index));
    add(ROLE_ACCEPT, COMMAND_WRITE, PPT + 16'(index));
    add(ROLE_ACCEPT, COMMAND_WRITE, base + 16'd1);
    add(ROLE_ACCEPT, COMMAND_WRITE, table_base + 16'd2);
    add(ROLE_READ, COMMAND_READ, table_base + 16'd2);
    add(ROLE_BUSY, COMMAND_WRITE, base + 16'd2);
    add(ROLE_EITHER, COMMAND_WRITE, base + 16'd3);
    add(ROLE_ANSWER, COMMAND_READBACK, 16'h0);
    add(ROLE_READ, COMMAND_READ, base + 16'd1);
    add(ROLE_BUSY, COMMAND_WRITE, base + 16'd4);
    add(ROLE_EITHER, COMMAND_WRITE, base + 16'd5);
    add(ROLE_ANSWER, COMMAND_READBACK, 16'h0);
    add(ROLE_ACCEPT, COMMAND_WRITE, base + 16'd6);
    add(ROLE_ACCEPT, COMMAND_WRITE, table_base + 16'd3);

    // every word 3 of the burst is taken at an edge of the same residue
    wait_ring_edge(index % 4);
    #0.001;
    phase = $realtime - 0.001 - clk_rise;
    send_frames();
    frames = outgoing.size();
    check("forward", replies.size() == frames, $sformatf("%0d frames sent, %0d came out", frames, replies.size()));

    accepted = 0;
    busy = 0;
    foreach (outgoing[i]) begin
      sent = outgoing[i];
      got = i < replies.size() ? replies[i] : 64'hx;
      if (roles[i] == ROLE_ANSWER) begin
        expected_word = {8'h00, 8'(read_number + (flip("answer") ? 1 : 0))};
        check("answer", status(got) == ACCEPTED && got[47:32] === expected_word && got[31:0] === answer,
              $sformatf("readback frame %0d: status %0d, word 1 %04h, data %08h, expected %04h and %08h",
                        i, status(got), got[47:32], got[31:0], expected_word, answer));
        continue;
      end
      check("forward", {got[63:60], got[57:0]} === ({sent[63:60], sent[57:0]} ^ (flip("forward") ? 62'h1 : 62'h0)),
            $sformatf("frame %0d went in as %016h and came out as %016h", i, sent, got));
      if (roles[i] == ROLE_READ) begin
        check("status", status(got) == (flip("status") ? BUSY : ACCEPTED), $sformatf("read frame %0d status %0d", i, status(got)));
        read_number = (read_number + 1) % 256;
        answer = model_read(sent[47:32]) ^ (flip("answer") ? 32'h1 : 32'h0);
        continue;
      end
      written.push_back(sent[47:32]);
      if (roles[i] == ROLE_BUSY) begin
        check("busy", status(got) == (flip("busy") ? ACCEPTED : BUSY), $sformatf("write frame %0d just after a read has status %0d", i, status(got)));
      end else if (roles[i] == ROLE_EITHER) begin
        check("status", status(got) == ACCEPTED || status(got) == BUSY, $sformatf("write frame %0d status %0d", i, status(got)));
      end else begin
        expected_status = flip("status") ? BUSY : ACCEPTED;
        check("status", status(got) == expected_status, $sformatf("write frame %0d status %0d", i, status(got)));
      end
      if (status(got) == ACCEPTED) begin
        model_write(sent[47:32], sent[31:0]);
        accepted++;
      end else begin
        busy++;
      end
    end

    foreach (written[i]) compare_model("applied", written[i]);
    compare_model("count", WRITE_COUNT);
    $display("case 2 burst %0d, word 3 taken %0.3f ns after a clk edge: %0d frames back to back, %0d writes accepted, %0d busy, WRITE_COUNT %0d",
             index, phase, frames, accepted, busy, model_count);
  endtask

  task automatic back_to_back();
    power_up();
    $display("case 2 clocks: clk %0.3f ns, ring_clk %0.3f ns, ratio %0.4f, ring phase %0.4f ns",
             2 * clk_half, 2 * ring_half, ring_half / clk_half, ring_phase);
    ring_write(CONTROL, 32'h1);
    for (int index = 0; index < 4; index++) burst(index);
  endtask

  // case 3: reset pins moved in the time step of a clock edge
  task automatic check_cleared();
    #0.001;
    check("cleared", {in_a_ready, in_b_ready, out_a_valid, out_b_valid} === (flip("cleared") ? 4'b1000 : 4'b0000),
          $sformatf("ready a/b %b%b, out valid a/b %b%b just after rst_n fell", in_a_ready, in_b_ready, out_a_valid, out_b_valid));
  endtask

  task automatic check_ring_out_cleared();
    @(posedge ring_clk);
    #0.001;
    check("ring_out", ring_was_valid === 1'b1 && {ring_out_valid, ring_out_sof} === (flip("ring_out") ? 2'b10 : 2'b00),
          $sformatf("ring_out valid %b sof %b at the first ring_clk edge after ring_rst_n fell, valid %b before it",
                    ring_out_valid, ring_out_sof, ring_was_valid));
  endtask

  // a frame whose word 0 is taken at the first ring_clk edge after the release
  task automatic check_first_frame_dropped();
    logic [63:0] answer;
    outgoing = {frame(COMMAND_WRITE, NODE, PORT_DEFAULT + 16'd10, 32'h0011_0111)};
    send_frames();
    check("dropped", (replies.size() == 0) ^ flip("dropped"), $sformatf("%0d frames came out", replies.size()));
    read_number = 0;
    outgoing = {frame(COMMAND_READBACK, NODE, 16'h0, 32'h0)};
    send_frames();
    answer = replies.size() == 1 ? replies[0] : 64'hx;
    check("readback_zero", status(answer) == ACCEPTED && answer[47:0] === (flip("readback_zero") ? 48'h1 : 48'h0),
          $sformatf("readback after the ring reset gives %012h", answer[47:0]));
    compare_model("dropped", PORT_DEFAULT + 16'd10);
  endtask

  task automatic check_reset_values();
    compare_model("reset_value", CONTROL);
    compare_model("reset_value", WRITE_COUNT);
    compare_model("reset_value", INFO);
    compare_model("reset_value", ROOT + 16'd7);
    compare_model("reset_value", ROOT + 16'd63);
    compare_model("reset_value", PORT_DEFAULT + 16'd3);
    compare_model("reset_value", PORT_DEFAULT + 16'd31);
    compare_model("reset_value", MATCHER + 16'd2);
    compare_model("reset_value", MATCHER + 16'd15);
  endtask

  task automatic open_lanes();
    ring_write(CONTROL, 32'h1);
    ring_write(PORT_DEFAULT + 16'd3, 32'h0033_0333);
    ring_write(MATCHER + 16'd2, 32'h0001_88A8);
    ring_write(ROOT + 16'd7, 32'h0000_8071);
    repeat (40) @(negedge clk);
  endtask

  task automatic edge_resets();
    logic [63:0] got;
    logic [31:0] value;

    // power-up, both released on a shared edge
    in_a_valid = 1'b1;
    in_b_valid = 1'b1;
    rst_n = flip("unknown") ? 1'bx : 1'b0;
    ring_rst_n = flip("unknown") ? 1'bx : 1'b0;
    @(posedge ring_clk);
    #0.001;
    watch_unknown = 1'b1;
    watch_closed = 1'b1;
    move_at_shared_edge(1'b1, 1'b1, flip("unknown") ? 1'bx : 1'b1, edge_order);
    model_reset();
    check_first_frame_dropped();
    check_reset_values();
    $display("case 3 power-up: both resets released on a shared edge, %s", order_name(edge_order));
    watch_closed = 1'b0;
    ring_write(XAT + 16'd0, 32'h0);
    ring_write(XAT + 16'd9, 32'h1234_5678);
    open_lanes();

    // both asserted on a shared edge in mid-traffic, then both released on one
    fork
      ring_traffic(12);
      begin
        move_at_shared_edge(1'b1, 1'b1, 1'b0, edge_order);
        watch_closed = 1'b1;
        check_cleared();
        check_ring_out_cleared();
      end
    join
    move_at_shared_edge(1'b1, 1'b1, 1'b1, edge_order);
    model_reset();
    check_first_frame_dropped();
    check_reset_values();
    compare_model("table", XAT + 16'd9);
    $display("case 3 both resets: asserted and released on shared edges, %s", order_name(edge_order));
    watch_closed = 1'b0;
    open_lanes();

    // ring reset alone on a shared edge, lanes running
    watch_lanes = 1'b1;
    fork
      ring_traffic(12);
      begin
        move_at_shared_edge(1'b0, 1'b1, 1'b0, edge_order);
        check_ring_out_cleared();
      end
    join
    move_at_shared_edge(1'b0, 1'b1, 1'b1, edge_order);
    check_first_frame_dropped();
    watch_lanes = 1'b0;
    compare_model("unchanged", CONTROL);
    compare_model("unchanged", PORT_DEFAULT + 16'd3);
    compare_model("unchanged", MATCHER + 16'd2);
    compare_model("unchanged", ROOT + 16'd7);
    $display("case 3 ring reset alone: asserted and released on shared edges, %s", order_name(edge_order));

    // core reset alone on a shared edge in mid-traffic
    move_at_shared_edge(1'b1, 1'b0, 1'b0, edge_order);
    watch_closed = 1'b1;
    check_cleared();
    outgoing = {frame(COMMAND_WRITE, NODE, PORT_DEFAULT + 16'd11, 32'h0011_0111), frame(COMMAND_WRITE, OTHER_NODE, 16'h1234, 32'h5678_9ABC)};
    send_frames();
    check("refused", replies.size() == 2 && status(replies[0]) == (flip("refused") ? ACCEPTED : REFUSED),
          $sformatf("write during rst_n low: %0d frames out, status %0d", replies.size(), status(replies[0])));
    got = replies.size() == 2 ? replies[1] : 64'hx;
    check("forward", got === (outgoing[1] ^ (flip("forward") ? 64'h1 : 64'h0)),
          $sformatf("frame for another node went in as %016h and came out as %016h during rst_n low", outgoing[1], got));
    move_at_shared_edge(1'b1, 1'b0, 1'b1, edge_order);
    model_reset();

    // a lone word 0 at the first ring_clk edge after the release, a whole frame at the second
    seen.delete();
    drive_word(1'b1, {COMMAND_WRITE, 4'h0, NODE});
    for (int w = 0; w < 4; w++) drive_word(w == 0, 16'(frame(COMMAND_WRITE, NODE, PORT_DEFAULT + 16'd12, 32'h0012_0222) >> (48 - 16 * w)));
    drive_idle();
    @(negedge ring_clk);
    collect();
    check("refused", replies.size() == 2 && status(replies[0]) == (flip("refused") ? ACCEPTED : REFUSED),
          $sformatf("frame at the first edge after the release: %0d frames out, status %0d", replies.size(), status(replies[0])));
    got = replies.size() == 2 ? replies[1] : 64'hx;
    if (edge_order == MOVE_AFTER || status(got) != ACCEPTED) begin
      check("refused", status(got) == REFUSED, $sformatf("frame at the second edge after the release has status %0d", status(got)));
    end else begin
      model_write(PORT_DEFAULT + 16'd12, 32'h0012_0222);
    end
    repeat (4) @(negedge ring_clk);
    check_reset_values();
    compare_model("reset_value", PORT_DEFAULT + 16'd11);
    compare_model("reset_value", PORT_DEFAULT + 16'd12);
    compare_model("table", XAT + 16'd9);
    $display("case 3 core reset alone: asserted and released on shared edges, %s, second-edge frame status %0d",
             order_name(edge_order), status(got));
    watch_closed = 1'b0;
    open_lanes();
    in_a_valid = 1'b0;
    in_b_valid = 1'b0;
    repeat (20) @(negedge clk);
  endtask

  initial begin
    string order;
    void'($value$plusargs("case=%d", test_case));
    void'($value$plusargs("wrong=%s", wrong));
    order = "after";
    void'($value$plusargs("edge=%s", order));
    edge_order = order == "before" ? MOVE_BEFORE : MOVE_AFTER;

    if (test_case == 1) begin
      required = {"setup", "readback", "ready", "target", "count", "control", "neighbour", "slot", "registers"};
      ring_reset_sweep();
    end else if (test_case == 2) begin
      required = {"setup", "readback", "forward", "status", "busy", "answer", "applied", "count"};
      back_to_back();
    end else if (test_case == 3) begin
      required = {"setup", "readback", "edges", "unknown", "closed", "cleared", "ring_out", "dropped", "readback_zero",
                  "reset_value", "table", "lanes", "unchanged", "refused", "forward"};
      edge_resets();
    end else begin
      $display("no case given, +case=1, 2 or 3");
      misses++;
    end
    finish_run();
  end

endmodule
