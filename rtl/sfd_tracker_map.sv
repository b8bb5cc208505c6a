// ==================================================================
// sfd_tracker_map.sv : bin to tracker and mask field
// ==================================================================

module sfd_tracker_map (
  input  logic [4:0] kr,
  input  logic [4:0] kc,
  output logic [7:0] address,
  output logic       high,
  output logic       tracked
);

  // ----------------------------------------------------------------
  // Fold columns 17 to 31 onto their conjugates
  // ----------------------------------------------------------------

  logic       conjugate;
  logic [4:0] row;
  logic [4:0] column;

  assign conjugate = kc[4] && (kc[3:0] != 4'd0);
  assign row       = conjugate ? 5'd0 - kr : kr;
  assign column    = conjugate ? 5'd0 - kc : kc;

  // ----------------------------------------------------------------
  // Columns 0 and 16
  // ----------------------------------------------------------------

  // Rows r and 32 - r share a field. Rows 1 to 7 and 25 to 31 take the
  // low half, 9 to 15 and 17 to 23 the high half, 8 and 24 the high
  // half of the base word.
  logic [2:0] offset;
  logic       edge_high;

  assign offset    = row[3] ? 3'd0 - row[2:0] : row[2:0];
  assign edge_high = (row[3:0] == 4'd8) || ((row[3:0] != 4'd0) && (row[3] != row[4]));

  // ----------------------------------------------------------------
  // Field
  // ----------------------------------------------------------------

  always_comb begin
    if (column[3:0] == 4'd0) begin
      address = {4'd0, column[4], offset};
      high    = edge_high;
      tracked = (row[3:0] != 4'd0) || (row[4] != column[4]);
    end else begin
      address = {column[3:0], row[3:0]};
      high    = row[4];
      tracked = 1'b1;
    end
  end

endmodule
