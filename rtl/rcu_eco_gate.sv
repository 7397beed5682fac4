(* keep_hierarchy *)
module rcu_eco_gate (
  input  logic a,
  input  logic enable,
  output logic y
);

  assign y = a & enable;

endmodule
