PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = palila_rdm
export DESIGN_NICKNAME = palila_rdm
export PLATFORM = ihp-sg13g2

# sources
RTL_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/palila_rdm_func.sdc

# macros: only the derived set, never the platform folder's copies
MACRO_DIR ?= $(PROJECT_DIR)/build/flow/macros
ifeq ($(wildcard $(MACRO_DIR)/macros.txt),)
  $(error no derived macro set in $(MACRO_DIR): run scripts/derive_macros.sh first)
endif
export ADDITIONAL_LEFS = $(sort $(wildcard $(MACRO_DIR)/lef/*.lef))
export ADDITIONAL_SLOW_LIBS = $(sort $(wildcard $(MACRO_DIR)/lib/*_slow_1p08V_125C.lib))
export ADDITIONAL_FAST_LIBS = $(sort $(wildcard $(MACRO_DIR)/lib/*_fast_1p32V_m55C.lib))
export ADDITIONAL_TYP_LIBS = $(sort $(wildcard $(MACRO_DIR)/lib/*_typ_1p20V_25C.lib))
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS = $(sort $(wildcard $(MACRO_DIR)/gds/*.gds))

# synthesis maps against the slow corner, where setup is judged
export LIB_FILES = $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# threads and scratch space: yosys abc hangs under a long TMPDIR
export NUM_CORES ?= 8
export TMPDIR = /tmp

# the frontend's diagnostics appear only in a full log
export YOSYS_FLAGS = -v 3 -l $(LOG_DIR)/1_yosys_full.log
