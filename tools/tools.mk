# synthesis: top, file list, SDC, netlist, macro views
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) $(5)

# layout: one stage script, with the tool's own commands behind the names that the scripts call
pnr = PNR_HOOKS=$(abspath tools/pnr.tcl) laypnr -exit $(1)

# equivalence reference: top, Liberty files, outputs left out, reference, sources
lec_reference = gatesyn ref --top $(1) $(addprefix --lib ,$(2)) $(addprefix --remove-port ,$(3)) -o $(4) $(5)

# equivalence proof from a job file, run in its real folder
lec = eqcheck --config $(1)

# simulation: file list, top, seed
simulate = poppy sim -f $(1) --top $(2) --seed $(3)
