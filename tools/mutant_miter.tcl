# =============================================================================
# mutant_miter.tcl : Yosys miter of a module and its mutant
# =============================================================================

set top    $::env(MITER_TOP)
set golden $::env(MITER_GOLDEN)
set mutant $::env(MITER_MUTANT)
set aiger  $::env(MITER_AIGER)

# -----------------------------------------------------------------------------
# Both copies
# -----------------------------------------------------------------------------

yosys read_slang $golden --top $top
yosys rename $top gold
yosys design -stash gold

yosys read_slang $mutant --top $top
yosys rename $top gate
yosys design -stash gate

yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys proc
yosys flatten gold gate
yosys opt_clean

yosys setundef -undriven -zero

# -----------------------------------------------------------------------------
# Miter and AIGER
# -----------------------------------------------------------------------------

yosys miter -equiv -flatten gold gate miter
yosys hierarchy -top miter
yosys flatten
yosys memory
yosys opt -fast
yosys async2sync
yosys techmap
yosys opt -fast
yosys dffunmap

# Every register starts at 0 in both copies. An x of the RTL, such as the
# read of counter 7 in talc_ahb_core, also becomes 0 in both, since free
# values would differ between the copies and end the proof on a difference
# that the mutation does not cause.
yosys setundef -zero -init
yosys aigmap
yosys opt_clean
yosys stat
yosys write_aiger -zinit $aiger
