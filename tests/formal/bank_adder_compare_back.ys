# ------------------------------------------------------------------------------
# bank_adder_compare_back.ys  Equivalence of the design and its mutated copy
# ------------------------------------------------------------------------------
# Pairs the registers and outputs of bank_adder and the mutated copy by name,
# proves the pairs by induction and fails on any pair left unproven.
equiv_make bank_adder mutant equiv
hierarchy -top equiv
equiv_simple
equiv_induct
equiv_status -assert
