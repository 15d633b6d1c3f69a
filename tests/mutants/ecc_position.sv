// ============================================================================
// ecc_position.sv : data-word code path with the injected errors
// ============================================================================

// A data word as the sub-bank writes it, with the errors that
// BANK_ERR_INJECT can add: bit 0, or bits 0 and 1. With any_error set the
// error pattern is free instead, which the control run uses.
module ecc_position_path #(
  parameter bit MUTANT    = 1'b0,
  parameter bit ANY_ERROR = 1'b0
) (
  input  logic [56:0] data,
  input  logic        flip,
  input  logic        flip_double,
  input  logic [63:0] any_error,
  output logic [56:0] corrected,
  output logic        single_error,
  output logic        double_error
);

  logic [63:0] code;
  logic [63:0] error;
  logic [63:0] stored;
  logic [5:0]  syndrome;
  logic        parity;

  csc_ecc_encode #(
    .DATA_W  (57),
    .CHECK_W (6)
  ) u_encode (
    .data (data),
    .code (code)
  );

  assign error  = ANY_ERROR ? any_error : {62'd0, flip ? {flip_double, 1'b1} : 2'b00};
  assign stored = code ^ error;

  csc_ecc_syndrome #(
    .DATA_W  (57),
    .CHECK_W (6)
  ) u_syndrome (
    .code         (stored),
    .syndrome     (syndrome),
    .parity_error (parity)
  );

  if (MUTANT) begin : g_mutant
    csc_ecc_correct_mutant #(
      .DATA_W  (57),
      .CHECK_W (6)
    ) u_correct (
      .data         (stored[56:0]),
      .syndrome     (syndrome),
      .parity_error (parity),
      .corrected    (corrected),
      .single_error (single_error),
      .double_error (double_error)
    );
  end else begin : g_original
    csc_ecc_correct #(
      .DATA_W  (57),
      .CHECK_W (6)
    ) u_correct (
      .data         (stored[56:0]),
      .syndrome     (syndrome),
      .parity_error (parity),
      .corrected    (corrected),
      .single_error (single_error),
      .double_error (double_error)
    );
  end

endmodule
