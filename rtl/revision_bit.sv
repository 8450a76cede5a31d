// One bit of the metal-programmable revision
//
// Both tie cells are always placed, and the bit's net sits on the one that
// gives VALUE. A later revision moves the net to the other cell in metal
// alone, so the cells must survive synthesis and the layout repairs, and
// the value must stay a net rather than fold into the logic that reads it.
module revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  (* dont_touch = "true" *) logic high;
  (* dont_touch = "true" *) logic low;

  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L u_high (
    .H(high)
  );

  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L u_low (
    .L(low)
  );

  assign value = VALUE ? high : low;

endmodule
