# ------------------------------------------------------------------------------
# bank_adder_compare_front.ys  Shared bank adder and a copy to be mutated
# ------------------------------------------------------------------------------
# Read by make formal ahead of one mutate command and bank_adder_compare_back.ys.
# The copy's saturation compare of the Q component (total > 32767) is renamed
# mutated_compare_0 so that the mutate command can name it; the design's own
# compare keeps its name, so equiv_make pairs only wires and registers.
# bank_adder states its own checks with $onehot0, which read_slang rejects.
read_slang --ignore-assertions ../../rtl/bank_adder.sv
hierarchy -top bank_adder
proc
async2sync
opt_clean
copy bank_adder mutant
rename -enumerate -pattern mutated_compare_% mutant/t:$gt mutant/w:g_component[1].total %co1 %i
select -assert-count 1 mutant/c:mutated_compare_0
