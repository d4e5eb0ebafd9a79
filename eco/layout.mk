# ECO revision on the routed base: synthesis of the patched sources as a flow variant of its own,
# whose 1_2_yosys.v is the revision's synthesized netlist

ECO_VARIANT ?= blanking
ECO_THREADS ?= 4

.PHONY: eco-synth

eco-synth: MPS_FILE_LIST = $(CURDIR)/$(ECO_SOURCE)/files.f
eco-synth: MPS_CORES = $(ECO_THREADS)
eco-synth: eco-source
	$(call mps_orfs,$(MPS_WORK)) FLOW_VARIANT=$(ECO_VARIANT) synth
