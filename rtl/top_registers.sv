// Register file in the clk domain and the clk side of the AHB crossing.
module top_registers (
  input  logic        clk,
  input  logic        rst,

  // CROSSING FROM THE BRIDGE
  input  logic        request,
  input  logic [5:0]  request_address,  // word address, haddr[7:2]
  input  logic        request_write,
  input  logic [10:0] request_data,     // the widest register has 11 bits
  output logic        acknowledge,
  output logic [31:0] acknowledge_data,
  output logic        alive,

  // POOL
  input  logic [7:0]  bank_ready,
  output logic        pool_ready,
  input  logic [32:0] occupancy,
  output logic [32:0] threshold,
  output logic        release_valid,
  output logic [1:0]  release_space,
  output logic [7:0]  release_owner,
  output logic        release_end,
  input  logic        drop_taken
);

  localparam logic [31:0] IDENTIFICATION = 32'h4152_4601;

  // REQUEST SYNCHRONIZER
  // It has no reset, so that it shows the bridge's level as soon as this domain leaves reset.
  logic request_seen;

  sync_bit u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_seen)
  );

  // ALIVE FLAG
  // The flag rises 8 cycles after reset, so that the bridge sees every reset, however short.
  logic [2:0] alive_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      alive_count <= 3'd0;
      alive       <= 1'b0;
    end else if (!alive) begin
      alive_count <= alive_count + 3'd1;
      alive       <= &alive_count;
    end
  end

  // HANDSHAKE
  // After reset a request counts only once it has been seen low while alive.
  logic armed;
  logic access;

  assign access = armed && request_seen && !acknowledge;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed       <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (alive && !request_seen) begin
        armed <= 1'b1;
      end
      if (access) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // READY
  // A bank raises rd_req_ready for the first time after reset once its walk has ended.
  logic [7:0] ready_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen <= 8'h00;
      pool_ready <= 1'b0;
    end else begin
      ready_seen <= ready_seen | bank_ready;
      pool_ready <= &ready_seen;
    end
  end

  // WRITES
  // A RELEASE written before the banks' walks have ended waits, with BUSY set, until pool_ready.
  logic busy;
  logic done;
  logic start;
  logic held;

  assign start = access && request_write && (request_address == 6'd2) && !busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy          <= 1'b0;
      done          <= 1'b0;
      held          <= 1'b0;
      release_valid <= 1'b0;
      release_end   <= 1'b0;
      release_space <= 2'd0;
      release_owner <= 8'd0;
      threshold     <= {3{11'd1024}};
    end else begin
      release_valid <= (start || held) && pool_ready;
      held          <= (start || held) && !pool_ready;
      release_end   <= drop_taken;
      if (start) begin
        busy          <= 1'b1;
        done          <= 1'b0;
        release_space <= request_data[9:8];
        release_owner <= request_data[7:0];
      end else if (drop_taken) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
      for (int s = 0; s < 3; s++) begin
        if (access && request_write && (request_address == 6'(4 + s))) begin
          threshold[11*s +: 11] <= request_data[10:0];
        end
      end
    end
  end

  // READS
  logic [31:0] read_value;

  always_comb begin
    case (request_address)
      6'd0:    read_value = IDENTIFICATION;
      6'd1:    read_value = {29'd0, pool_ready, done, busy};
      6'd2:    read_value = {22'd0, release_space, release_owner};
      6'd4:    read_value = {21'd0, threshold[10:0]};
      6'd5:    read_value = {21'd0, threshold[21:11]};
      6'd6:    read_value = {21'd0, threshold[32:22]};
      6'd8:    read_value = {21'd0, occupancy[10:0]};
      6'd9:    read_value = {21'd0, occupancy[21:11]};
      6'd10:   read_value = {21'd0, occupancy[32:22]};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      acknowledge_data <= read_value;
    end
  end

endmodule
