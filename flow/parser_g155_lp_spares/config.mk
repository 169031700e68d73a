# Header parser top, release 2.1: spare cells on the recovered routed
# top, with the clusters of release 1.2's top

include $(dir $(DESIGN_CONFIG))../parser_g155_lp/config.mk

export FLOW_VARIANT = spares

# Start
export SPARES_START_ODB = ../base/6_recover.odb
export SPARES_START_SDC = ../base/6_recover.sdc
export SPARES_PREFIX = spare

# Clusters
# Count and mix are derived in the plan, section Spare cells. The top has no
# rotator, so every cluster is full.
export SPARES_CLUSTERS = 12
export SPARES_CENTRING_ROUNDS = 8
export SPARES_CELL_SUFFIX = _ASAP7_75t_L
export SPARES_CLUSTER = INVx2 INVx2 BUFx4 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 OAI22x1 AO22x1 XOR2x1 SDFHx1 SDFHx1
export SPARES_TIE_CELL = TIELOx1_ASAP7_75t_L L
