# Equivalence (eqcheck) of each level's last routed netlist against its RTL

.PHONY: eqcheck-routed eqcheck-routed-parse_stage eqcheck-routed-parser eqcheck-routed-fault
eqcheck-routed: eqcheck-routed-parse_stage eqcheck-routed-parser

eqcheck-routed-parse_stage:
	$(PYTHON) tools/eqcheck_routed.py parse_stage $(TILE_RESULTS)/6_final.v

eqcheck-routed-parser:
	$(PYTHON) tools/eqcheck_routed.py parser $(TOP_RESULTS)/6_final.v

# A planted fault, one AND gate turned into an OR, must not pass.
eqcheck-routed-fault:
	mkdir -p build/checks
	sed '0,/AND2x2_ASAP7_75t_L /s//OR2x2_ASAP7_75t_L /' $(TILE_RESULTS)/6_final.v > build/checks/tile_fault.v
	if $(PYTHON) tools/eqcheck_routed.py parse_stage build/checks/tile_fault.v; then \
	  echo "planted fault passed the equivalence check"; exit 1; fi

# The team's tools must be installed; a missing one fails the run.
.PHONY: tools-present
tools-present:
	for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# Names of the equivalence steps for the project's own Makefile, which names
# no tool: the proofs after synthesis of each release's RTL, and the routed
# proofs of release 1.3's top and release 1.2's tile that CI runs
.PHONY: equivalence equivalence-routed-metal equivalence-routed-spares-tile
equivalence: eqcheck eqcheck-eco eqcheck-metal
equivalence-routed-metal: eqcheck-routed-metal
equivalence-routed-spares-tile: eqcheck-routed-spares-tile
