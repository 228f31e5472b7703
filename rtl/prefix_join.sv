// One join of a prefix adder, in a hierarchy that synthesis keeps
(* keep_hierarchy *)
module prefix_join (
  input  logic generate_high,
  input  logic propagate_high,
  input  logic generate_low,
  output logic joined
);

  assign joined = generate_high | (propagate_high & generate_low);

endmodule
