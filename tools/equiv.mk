# equivalence of each level's latest netlist with the RTL
EQUIV_BUILD := $(BUILD)/equiv
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 1800

# every threshold flavour that layout may swap in, and the macros
EQUIV_KIT_LIBS = $(call kit_libs,SS,RVT LVT SLVT) $(KIT_MACRO_LIBS)

equiv = $(ROOT)/tools/equiv.sh $(1) $(2) $(3)

equiv-partition equiv-top equiv-selftest: export EQUIV_BUILD := $(EQUIV_BUILD)
equiv-partition equiv-top equiv-selftest: export EQUIV_TOOLS := $(ROOT)/tools
equiv-partition equiv-top equiv-selftest: export EQUIV_BUDGET := $(EQUIV_BUDGET)
equiv-partition equiv-top equiv-selftest: export EQUIV_LIBS = $(EQUIV_KIT_LIBS)
equiv-partition equiv-top equiv-selftest: export THREADS = $(EQUIV_THREADS)
equiv-partition equiv-top equiv-selftest: export SYNTH_EXE := $(SYNTH_EXE)
equiv-partition equiv-top equiv-selftest: export PNR_EXE := $(PNR_EXE)
equiv-partition equiv-top equiv-selftest: export EQUIV_EXE := $(EQUIV_EXE)

# partition
equiv-partition: export EQUIV_STAGE_DIR = $(BUILD)/icf_partition
equiv-partition: export EQUIV_RTL = $(PARTITION_RTL)
equiv-partition: export EQUIV_BLACKBOXES =
equiv-partition: export EQUIV_CLOCKS = clk
equiv-partition: export EQUIV_RESETS = rst_n
equiv-partition:
	$(call equiv,icf_partition,icf_partition)

# top, with the partitions as black boxes
equiv-top equiv-selftest: export EQUIV_STAGE_DIR = $(BUILD)/silverbell_icf
equiv-top equiv-selftest: export EQUIV_RTL = $(TOP_RTL)
equiv-top equiv-selftest: export EQUIV_BLACKBOXES = icf_partition
equiv-top equiv-selftest: export EQUIV_CLOCKS = clk ring_clk
equiv-top equiv-selftest: export EQUIV_RESETS = rst_n ring_rst_n
equiv-top:
	$(call equiv,silverbell_icf,silverbell_icf)

# the top's netlists, which must pass, fail with one gate changed in either of them
equiv-selftest: equiv-top
	$(call equiv,silverbell_icf_bad,silverbell_icf,bad)
	$(call equiv,silverbell_icf_bad_synthesis,silverbell_icf,bad_synthesis)

.PHONY: equiv-partition equiv-top equiv-selftest
