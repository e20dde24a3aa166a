// Configuration ring node. A frame is stored whole, then either passed on
// (responses, and requests for a node further on) or carried out here and
// turned into a response. CONTROL lives here and is copied to the clk domain
// by handshake, and the clk registers are read or cleared through a second
// handshake that ends in an error response whenever the clk domain is in reset.
module idc_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [7:0]  ring_in_data,
  output logic        ring_in_ready,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [7:0]  ring_out_data,
  input  logic        ring_out_ready,

  output logic        control_request,
  output logic [11:0] control_word,
  input  logic        control_acknowledge,
  output logic        access_request,
  output logic [3:0]  access_index,
  output logic        access_clear,
  input  logic        access_acknowledge,
  input  logic [31:0] access_data,
  input  logic        clk_running,
  output logic        clk_reset_noted
);

  localparam logic [31:0] ID_VALUE = 32'h4944_4301;

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_OK    = 2'd2;
  localparam logic [1:0] OP_ERROR = 2'd3;

  typedef enum logic [1:0] {
    RECEIVE,
    DECIDE,
    ACCESS,
    SEND
  } state_t;

  state_t      state;
  logic [7:0]  frame [6];
  logic [2:0]  count;

  logic        control_enable;
  logic        control_align_msb;
  logic [9:0]  control_lane_mask;
  logic        control_pending;

  logic        control_acknowledge_sync;
  logic        access_acknowledge_sync;
  logic        clk_running_sync;

  // clk side, synchronized
  idc_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in ({control_acknowledge, access_acknowledge, clk_running}),
    .sync_out ({control_acknowledge_sync, access_acknowledge_sync, clk_running_sync})
  );

  // frame fields
  logic [1:0]  op;
  logic [5:0]  hops;
  logic [7:0]  address;
  logic [31:0] data;
  logic        request;
  logic        clk_register;
  logic        command;
  logic        read_only;

  assign op      = frame[0][7:6];
  assign hops    = frame[0][5:0];
  assign address = frame[1];
  assign data    = {frame[5], frame[4], frame[3], frame[2]};
  assign request = (op == OP_WRITE) || (op == OP_READ);

  always_comb begin
    clk_register = 1'b0;
    read_only    = 1'b0;
    command      = 1'b0;
    case (address)
      8'h08, 8'h0C, 8'h10, 8'h14, 8'h18, 8'h20: begin
        clk_register = 1'b1;
        read_only    = 1'b1;
      end
      8'h1C: begin
        clk_register = 1'b1;
        command      = 1'b1;
      end
      default: ;
    endcase
  end

  // The handshake outputs are ANDed with the node's own reset, so that they are low from the
  // assertion of ring_rst_n on and open on the edge at which the node leaves reset.
  assign ring_in_ready  = (state == RECEIVE) && ring_rst_n;
  assign ring_out_valid = (state == SEND) && ring_rst_n;
  assign ring_out_first = (count == 3'd0);

  always_comb begin
    ring_out_data = frame[0];
    for (int i = 1; i < 6; i++) begin
      if (count == 3'(i)) begin
        ring_out_data = frame[i];
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state             <= RECEIVE;
      count             <= '0;
      control_enable    <= 1'b1;
      control_align_msb <= 1'b0;
      control_lane_mask <= '1;
      control_pending   <= 1'b1;
      control_request   <= 1'b0;
      control_word      <= '0;
      access_request    <= 1'b0;
      access_index      <= '0;
      access_clear      <= 1'b0;
      clk_reset_noted   <= 1'b0;
    end else begin
      clk_reset_noted <= !clk_running_sync;

      case (state)
        // frame in
        RECEIVE: begin
          if (ring_in_valid) begin
            if (ring_in_first) begin
              frame[0] <= ring_in_data;
              count    <= 3'd1;
            end else if (count != 3'd0) begin
              frame[count] <= ring_in_data;
              if (count == 3'd5) begin
                count <= 3'd0;
                state <= DECIDE;
              end else begin
                count <= count + 3'd1;
              end
            end
          end
        end

        // pass on, or carry out here
        DECIDE: begin
          state <= SEND;
          if (request && hops != 6'd0) begin
            frame[0] <= {op, hops - 6'd1};
          end else if (request) begin
            frame[0] <= {OP_OK, 6'd0};
            if (clk_register) begin
              if (!clk_running_sync || (op == OP_WRITE) == read_only) begin
                frame[0] <= {OP_ERROR, 6'd0};
                {frame[5], frame[4], frame[3], frame[2]} <= '0;
              end else begin
                access_index <= address[5:2];
                access_clear <= command && data[0];
                state        <= ACCESS;
              end
            end else if (address == 8'h00 && op == OP_READ) begin
              {frame[5], frame[4], frame[3], frame[2]} <= ID_VALUE;
            end else if (address == 8'h04 && op == OP_READ) begin
              {frame[5], frame[4], frame[3], frame[2]} <=
                {6'd0, control_lane_mask, 14'd0, control_align_msb, control_enable};
            end else if (address == 8'h04) begin
              control_enable    <= data[0];
              control_align_msb <= data[1];
              control_lane_mask <= data[25:16];
            end else begin
              frame[0] <= {OP_ERROR, 6'd0};
              {frame[5], frame[4], frame[3], frame[2]} <= '0;
            end
          end
        end

        // clk register by handshake
        ACCESS: begin
          if (!clk_running_sync) begin
            access_request <= 1'b0;
            frame[0]       <= {OP_ERROR, 6'd0};
            {frame[5], frame[4], frame[3], frame[2]} <= '0;
            state          <= SEND;
          end else if (access_request && access_acknowledge_sync) begin
            access_request <= 1'b0;
            if (!command) begin
              {frame[5], frame[4], frame[3], frame[2]} <= access_data;
            end
            state <= SEND;
          end else if (!access_request && !access_acknowledge_sync) begin
            access_request <= 1'b1;
          end
        end

        // frame out
        SEND: begin
          if (ring_out_ready) begin
            if (count == 3'd5) begin
              count <= 3'd0;
              state <= RECEIVE;
            end else begin
              count <= count + 3'd1;
            end
          end
        end

        default: state <= RECEIVE;
      endcase

      // CONTROL copy to clk
      if (!clk_running_sync) begin
        control_pending <= 1'b1;
        control_request <= 1'b0;
      end else if (control_request) begin
        if (control_acknowledge_sync) begin
          control_request <= 1'b0;
        end
      end else if (control_pending && !control_acknowledge_sync) begin
        control_word    <= {control_lane_mask, control_align_msb, control_enable};
        control_request <= 1'b1;
        control_pending <= 1'b0;
      end

      if (state == DECIDE && request && hops == 6'd0 && address == 8'h04 && op == OP_WRITE) begin
        control_pending <= 1'b1;
      end
    end
  end

endmodule
