module flow_state
  import limoges_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  output logic                initialized,
  output logic                init_last,

  input  logic [5:1]          enq_stage,
  input  logic [FLOW_W-1:0]   enq_flow,
  input  logic [RANK_W-1:0]   enq_finish,
  input  logic [TIME_W-1:0]   enq_elig,
  input  logic [1:0]          enq_bank,
  output logic [63:0]         record,

  input  logic                apb_start,
  input  logic                apb_write,
  input  logic                apb_rate,
  input  logic [FLOW_W-1:0]   apb_flow,
  input  logic [RATE_W-1:0]   apb_value,
  output logic                apb_done
);

  localparam int WORD_BITS = 128;
  localparam int WORD_ADDRESS_W = FLOW_W - 1;
  localparam int MACROS = 4;

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_CAPTURE,
    APB_FINISH
  } apb_state_t;

  logic [7:0]                      init_address;
  logic                            init_active;

  logic                            enq_read;
  logic                            enq_build;

  apb_state_t                      apb_state;
  logic                            apb_slot;
  logic                            apb_read;
  logic                            apb_build;

  logic                            read_pending;
  logic [WORD_ADDRESS_W-1:0]       read_word;
  logic                            read_half;
  logic [WORD_BITS-1:0]            memory_data;
  logic [WORD_BITS-1:0]            capture_data;

  logic                            work_clk;
  logic [WORD_BITS-1:0]            work_data;
  logic [WORD_ADDRESS_W-1:0]       work_word;
  logic                            work_half;

  logic                            write_clk;
  logic                            write_load;
  logic                            write_pending;
  logic                            write_loaded;
  logic                            write_now;
  logic                            write_free;
  logic [WORD_BITS-1:0]            write_data;
  logic [WORD_ADDRESS_W-1:0]       write_word;
  logic                            write_half;
  logic [WORD_BITS-1:0]            write_memory_data;

  logic [WORD_BITS-1:0]            base_data;
  logic [63:0]                     new_record;
  logic [WORD_BITS-1:0]            build_data;

  logic [MACROS-1:0]               enq_hit;
  logic [MACROS-1:0]               apb_hit;
  logic [MACROS-1:0]               write_hit;
  logic [MACROS-1:0]               ram_enable;
  logic [MACROS-1:0]               ram_write;
  logic [MACROS-1:0][7:0]          ram_address;
  logic [WORD_BITS-1:0]            ram_write_data;
  logic [MACROS-1:0][WORD_BITS-1:0] ram_read_data;

  assign enq_read = enq_stage[1];
  assign enq_build = enq_stage[5];

  // memory clearing after reset
  assign init_last = init_active && (init_address == 8'hff);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_address <= '0;
      initialized <= 1'b0;
    end else begin
      if (init_active) begin
        init_address <= init_address + 8'd1;
      end
      if (init_last) begin
        init_active <= 1'b0;
        initialized <= 1'b1;
      end
    end
  end

  // apb access sequence
  // an access reads only after three cycles without an enqueue acceptance.
  // its capture, build and write then fall between two enqueue builds, and no
  // enqueue holds a copy of a word between its capture and its build. a build
  // that finds an enqueue write held back by a read waits one cycle, since
  // reads are four cycles apart and the held write goes out in that cycle.
  assign apb_slot = !(|enq_stage[3:1]) && !write_pending;
  assign apb_read = (apb_state == APB_WAIT) && apb_slot;
  assign apb_build = (apb_state == APB_FINISH) && apb_write && write_free;
  assign apb_done = (apb_state == APB_FINISH) && (!apb_write || write_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_state <= APB_IDLE;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (apb_start) begin
            apb_state <= APB_WAIT;
          end
        end
        APB_WAIT: begin
          if (apb_slot) begin
            apb_state <= APB_CAPTURE;
          end
        end
        APB_CAPTURE: begin
          apb_state <= APB_FINISH;
        end
        default: begin
          if (apb_done) begin
            apb_state <= APB_IDLE;
          end
        end
      endcase
    end
  end

  // read port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= enq_read || apb_read;
    end
  end

  always_ff @(posedge clk) begin
    if (enq_read) begin
      read_word <= enq_flow[FLOW_W-1:1];
      read_half <= enq_flow[0];
    end else if (apb_read) begin
      read_word <= apb_flow[FLOW_W-1:1];
      read_half <= apb_flow[0];
    end
  end

  // capture with forwarding
  // both word registers keep the addressed record in the low half, so the record needs no select.
  assign write_memory_data = write_half ? {write_data[63:0], write_data[127:64]} : write_data;
  assign memory_data = (write_loaded && write_word == read_word)
                     ? write_memory_data
                     : ram_read_data[read_word[WORD_ADDRESS_W-1 -: 2]];
  assign capture_data = read_half ? {memory_data[63:0], memory_data[127:64]} : memory_data;

  clock_gate u_work_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(scan_en),
    .gated_clk(work_clk)
  );

  always_ff @(posedge work_clk) begin
    work_data <= capture_data;
    work_word <= read_word;
    work_half <= read_half;
  end

  assign record = work_data[63:0];

  // word build
  // the write register is taken as base when it holds the same word, since a
  // build may have landed there in the cycle this word was captured.
  always_comb begin
    if (write_loaded && write_word == work_word) begin
      base_data = (write_half == work_half) ? write_data : {write_data[63:0], write_data[127:64]};
    end else begin
      base_data = work_data;
    end
    new_record = base_data[63:0];
    if (enq_build) begin
      new_record[63] = 1'b1;
      new_record[62:61] = enq_bank;
      new_record[36:18] = enq_elig;
      new_record[17:0] = enq_finish;
    end else if (apb_rate) begin
      new_record[60:45] = apb_value;
    end else begin
      new_record[44:37] = apb_value[WEIGHT_W-1:0];
    end
    build_data = {base_data[127:64], new_record};
  end

  // write register
  // an enqueue read keeps the port, and the write waits one cycle for it.
  assign write_load = enq_build || apb_build;
  assign write_now = write_pending
                  && !(enq_read && enq_flow[FLOW_W-1 -: 2] == write_word[WORD_ADDRESS_W-1 -: 2]);
  assign write_free = !write_pending || write_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_loaded <= 1'b0;
    end else begin
      write_pending <= write_load || (write_pending && !write_now);
      write_loaded <= write_loaded || write_load;
    end
  end

  clock_gate u_write_gate (
    .clk(clk),
    .enable(write_load),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= build_data;
    write_word <= work_word;
    write_half <= work_half;
  end

  // macro ports
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      enq_hit[m] = enq_read && enq_flow[FLOW_W-1 -: 2] == 2'(m);
      apb_hit[m] = apb_read && apb_flow[FLOW_W-1 -: 2] == 2'(m);
      write_hit[m] = write_now && write_word[WORD_ADDRESS_W-1 -: 2] == 2'(m);
      ram_enable[m] = init_active || enq_hit[m] || apb_hit[m] || write_hit[m];
      ram_write[m] = init_active || write_hit[m];
      if (init_active) begin
        ram_address[m] = init_address;
      end else if (enq_hit[m]) begin
        ram_address[m] = enq_flow[8:1];
      end else if (apb_hit[m]) begin
        ram_address[m] = apb_flow[8:1];
      end else begin
        ram_address[m] = write_word[7:0];
      end
    end
  end

  assign ram_write_data = init_active ? '0 : write_memory_data;

  sram_256x128 u_ram0 (
    .clk(clk),
    .enable(ram_enable[0]),
    .write(ram_write[0]),
    .address(ram_address[0]),
    .write_data(ram_write_data),
    .read_data(ram_read_data[0])
  );

  sram_256x128 u_ram1 (
    .clk(clk),
    .enable(ram_enable[1]),
    .write(ram_write[1]),
    .address(ram_address[1]),
    .write_data(ram_write_data),
    .read_data(ram_read_data[1])
  );

  sram_256x128 u_ram2 (
    .clk(clk),
    .enable(ram_enable[2]),
    .write(ram_write[2]),
    .address(ram_address[2]),
    .write_data(ram_write_data),
    .read_data(ram_read_data[2])
  );

  sram_256x128 u_ram3 (
    .clk(clk),
    .enable(ram_enable[3]),
    .write(ram_write[3]),
    .address(ram_address[3]),
    .write_data(ram_write_data),
    .read_data(ram_read_data[3])
  );

endmodule
