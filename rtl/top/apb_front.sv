module apb_front
  import register_map_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        main_ready,
  input  logic        ack,
  input  logic [31:0] main_data,
  input  logic        main_error,
  output logic        request,
  output logic [9:0]  address,
  output logic        write,
  output logic [15:0] write_data,
  output logic [10:0] flow_index
);

  logic       busy;
  logic       start;
  logic [9:0] access_address;
  logic       main_read;
  logic       main_write;
  logic       main_access;
  logic       local_access;
  logic       finish;
  logic       abort;
  logic [1:0] settle_count;
  logic       settled;

  // an access starts in its setup cycle, or in its access phase when the setup
  // cycle fell in the last cycles of a reset.
  assign start = psel && !busy && !pready && settled;
  assign access_address = paddr[11:2];

  // address decode
  always_comb begin
    main_read = 1'b0;
    main_write = 1'b0;
    if (access_address inside {ADDRESS_FLOW_WEIGHT, ADDRESS_FLOW_RATE}) begin
      main_read = 1'b1;
      main_write = 1'b1;
    end else if (access_address inside {ADDRESS_STATUS, ADDRESS_FLOW_FINISH, ADDRESS_FLOW_STATE,
                                       [ADDRESS_ENQ_COUNT:ADDRESS_MERGE_COUNT],
                                       [ADDRESS_OCCUPANCY0:ADDRESS_VTIME]}) begin
      main_read = 1'b1;
    end
  end

  assign main_access = pwrite ? main_write : main_read;
  assign local_access = pwrite
                      ? access_address == ADDRESS_FLOW_INDEX
                      : access_address inside {ADDRESS_ID, ADDRESS_FLOW_INDEX};

  // the copy of main_ready is invalid for two cycles after this domain's reset,
  // so an access waits until it has settled instead of ending with an error
  assign settled = settle_count == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  // handshake with the main domain
  // the request rises only while the acknowledge is low, so a level left over
  // from an access cut short by a reset is never taken as an answer.
  assign abort = busy && !main_ready;
  assign finish = busy && main_ready && request && ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      flow_index <= '0;
    end else begin
      pready <= 1'b0;
      if (abort || finish) begin
        busy <= 1'b0;
        request <= 1'b0;
        pready <= 1'b1;
        pslverr <= abort || main_error;
      end else if (busy) begin
        if (!request && !ack) begin
          request <= 1'b1;
        end
      end else if (start) begin
        if (main_access && main_ready) begin
          busy <= 1'b1;
          request <= !ack;
        end else begin
          pready <= 1'b1;
          pslverr <= !local_access;
          if (pwrite && local_access) begin
            flow_index <= pwdata[10:0];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      address <= access_address;
      write <= pwrite;
      write_data <= pwdata[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      prdata <= main_data;
    end else if (abort) begin
      prdata <= '0;
    end else if (start && !(main_access && main_ready)) begin
      if (!pwrite && access_address == ADDRESS_ID) begin
        prdata <= ID_VALUE;
      end else if (!pwrite && access_address == ADDRESS_FLOW_INDEX) begin
        prdata <= {21'b0, flow_index};
      end else begin
        prdata <= '0;
      end
    end
  end

endmodule
