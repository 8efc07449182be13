module mlsd_ahb_slave (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         write_request,
  output logic [2:0]   write_address,
  output logic [23:0]  write_data,
  input  logic         write_acknowledge,
  input  logic         snapshot_request,
  input  logic [164:0] snapshot,
  output logic         snapshot_acknowledge,
  input  logic         core_up
);

  localparam logic [31:0] Identifier = 32'h4d4c_5344;
  // REVISION: [15:8] major, [7:0] minor of the release
  localparam logic [31:0] Revision = 32'h0000_0200;

  typedef enum logic [2:0] {
    Idle,
    ErrorFirst,
    ErrorSecond,
    ReadWait,
    WriteData,
    WriteWait
  } state_t;

  state_t state;
  state_t state_next;

  logic         acknowledge_sync;
  logic         request_sync;
  logic         core_up_sync;
  logic         transfer;
  logic         misaligned;
  logic         mapped;
  logic         revision;
  logic         core_register;
  logic         writable;
  logic [2:0]   address_index;
  logic [2:0]   transfer_index;
  logic         write_done;
  logic         copy;
  logic         release_copy;
  logic         invalidate;
  logic         shadow_valid;
  logic         fresh;
  logic [164:0] shadow;
  logic [31:0]  shadow_read;
  logic [31:0]  address_read;
  logic         load_read;
  logic [31:0]  read_value;

  mlsd_synchronizer u_acknowledge_sync (
    .clock    (clock),
    .data_in  (write_acknowledge),
    .data_out (acknowledge_sync)
  );

  mlsd_synchronizer u_request_sync (
    .clock    (clock),
    .data_in  (snapshot_request),
    .data_out (request_sync)
  );

  mlsd_synchronizer u_core_up_sync (
    .clock    (clock),
    .data_in  (core_up),
    .data_out (core_up_sync)
  );

  // address phase decode
  assign transfer = hsel & hready & htrans[1] & hreadyout;
  assign misaligned = (hsize != 3'd2) | (haddr[1:0] != 2'd0);
  assign mapped = haddr[11:5] == 7'd0;
  assign revision = haddr[11:2] == 10'h008;
  assign address_index = haddr[4:2];
  assign core_register = mapped & (address_index != 3'd0);
  assign writable = core_register & (address_index != 3'd4) & (address_index != 3'd5);

  // register view of the shadows
  function automatic logic [31:0] register_view(input logic [2:0] index, input logic [164:0] fields);
    case (index)
      3'd1: register_view = {24'd0, fields[4:1], 3'd0, fields[0]};
      3'd2: register_view = {10'd0, fields[20:15], 2'd0, fields[14:9], 4'd0, fields[8:5]};
      3'd3: register_view = {8'd0, fields[36:29], 8'd0, fields[28:21]};
      3'd4: register_view = fields[68:37];
      3'd5: register_view = fields[100:69];
      3'd6: register_view = fields[132:101];
      3'd7: register_view = fields[164:133];
      default: register_view = 32'd0;
    endcase
  endfunction

  assign shadow_read = register_view(transfer_index, shadow);
  assign address_read = register_view(address_index, shadow);

  // transfer state
  always_comb begin
    state_next = state;
    load_read = 1'b0;
    read_value = 32'd0;
    write_done = 1'b0;
    case (state)
      ErrorFirst: begin
        state_next = ErrorSecond;
      end
      ReadWait: begin
        if (!core_up_sync) begin
          state_next = ErrorFirst;
        end else if (shadow_valid) begin
          state_next = Idle;
          load_read = 1'b1;
          read_value = shadow_read;
        end
      end
      WriteData: begin
        state_next = core_up_sync ? WriteWait : ErrorFirst;
      end
      WriteWait: begin
        if (!core_up_sync) begin
          state_next = ErrorFirst;
        end else if (write_request && acknowledge_sync) begin
          state_next = Idle;
          write_done = 1'b1;
        end
      end
      default: begin
        state_next = Idle;
      end
    endcase
    if (transfer) begin
      if (misaligned || (core_register && !core_up_sync)) begin
        state_next = ErrorFirst;
      end else if (hwrite && writable) begin
        state_next = WriteData;
      end else if (!hwrite && core_register && !shadow_valid) begin
        state_next = ReadWait;
      end else if (!hwrite && core_register) begin
        load_read = 1'b1;
        read_value = address_read;
      end else if (!hwrite && mapped) begin
        load_read = 1'b1;
        read_value = Identifier;
      end else if (!hwrite && revision) begin
        load_read = 1'b1;
        read_value = Revision;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state <= Idle;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= 32'd0;
      write_request <= 1'b0;
    end else begin
      state <= state_next;
      hreadyout <= (state_next == Idle) | (state_next == ErrorSecond);
      hresp <= (state_next == ErrorFirst) | (state_next == ErrorSecond);
      hrdata <= load_read ? read_value : 32'd0;
      if (state_next != WriteWait) begin
        write_request <= 1'b0;
      end else if (!write_request && !acknowledge_sync) begin
        write_request <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (transfer) begin
      transfer_index <= address_index;
    end
  end

  // write data held with no reset, so a fabric reset cannot move it while
  // the core may still sample it
  always_ff @(posedge clock) begin
    if (state == WriteData) begin
      write_address <= transfer_index;
      write_data <= hwdata[23:0];
    end
  end

  // a copy validates the shadows only when the core took it after the last
  // invalidating event
  assign copy = request_sync & ~snapshot_acknowledge;
  assign release_copy = ~request_sync & snapshot_acknowledge;
  assign invalidate = ~core_up_sync | write_done;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      snapshot_acknowledge <= 1'b0;
      fresh <= 1'b0;
      shadow_valid <= 1'b0;
    end else begin
      if (copy) begin
        snapshot_acknowledge <= 1'b1;
      end else if (release_copy) begin
        snapshot_acknowledge <= 1'b0;
      end
      if (invalidate) begin
        fresh <= 1'b0;
      end else if (release_copy) begin
        fresh <= 1'b1;
      end
      if (invalidate) begin
        shadow_valid <= 1'b0;
      end else if (copy && fresh) begin
        shadow_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (copy) begin
      shadow <= snapshot;
    end
  end

endmodule
