# Equivalence of a unit with one of its mutants by induction over the matched signals
# The harness module holds the unit and its macro read ports. Both copies are read from the same sources, once with
# the mutant parameter off and once on, and every signal is matched by name except those on the blacklist, which
# carry the mutant's changed read data. The step assumes that every matched signal agrees for SEQ cycles and proves
# that all of them, ports included, agree in the next one. Both copies start from one power-up state, where the
# blacklisted registers agree too, so the first SEQ cycles follow as well.
set sources $::env(PROOF_SOURCES)
set top $::env(PROOF_TOP)

foreach {copy parameters} [list gold $::env(PROOF_GOLD) gate $::env(PROOF_GATE)] {
    yosys design -reset
    yosys read_slang {*}$sources --top $top {*}$parameters
    yosys proc
    yosys flatten
    yosys rename $top $copy
    yosys design -stash $copy
}

yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys opt_clean
yosys async2sync
yosys equiv_make -blacklist $::env(PROOF_BLACKLIST) gold gate equiv
yosys hierarchy -top equiv
yosys equiv_induct -seq $::env(PROOF_SEQ)
yosys tee -o $::env(PROOF_STATUS) equiv_status
yosys equiv_status -assert
