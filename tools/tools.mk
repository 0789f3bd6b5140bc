# ==============================================================================
# tools.mk  Tool command lines for the flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_EFFORT ?= medium
SYNTH         = gatesyn tools/synth.tcl top=$(BLOCK) threads=$(THREADS) effort=$(SYNTH_EFFORT) \
                files=$(RTL_LIST) sdc=constraints/func.sdc sdc_dir=/opt/signoff \
                tech=$(TECH_DIR) out=$(SYNTH_DIR) 'lead_files=$(LAYOUT_COMMON)'
SYNTH_TOOL    = gatesyn --version

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

LAYOUT        = laypnr -no_init -no_splash -threads $(THREADS) -exit
LAYOUT_TOOL   = laypnr --version
# Options beyond OpenROAD's, which the stages after placement source
LAYOUT_OPTIONS = tools/layout_options.tcl
export LAYOUT_OPTIONS

# Extraction of the final layout with the kit's rules, which the finish stage
# runs in OpenROAD (flow/extract.tcl)
EXTRACTOR     = openroad -no_init -no_splash -threads $(THREADS) -exit
export EXTRACTOR

# Static timing of a netlist with its parasitics, without a layout database
TIMER         = sta -no_init -no_splash -threads $(THREADS) -exit

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

SIM           = poppy sim --build-threads $(THREADS)
SIM_TOOL      = poppy --version
# Netlists run on the kit's cell models with their timing checks off.
GATE_SIM      = $(SIM) --threads $(THREADS) -nospecify --timescale 1ns/1ps

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The reference leaves out the scan output bus, which the RTL ties low and the
# layout stage drives from the chains.
EQUIV_REF     = gatesyn ref --threads $(THREADS) --top $(BLOCK) --remove-port $(SCAN_OUT_PORT) \
                $$(sed -e '/^\#/d' -e 's/^/--lib /' $(TECH_DIR)/liberty_slow.txt) -f rtl/files.f \
                -o $(EQ_REF_DIR)/ref.v --findings $(EQ_REF_DIR)/ref.findings
# The placed netlist against that reference, guided by the synthesis stages
EQUIV_JOB     = python3 tools/eqcheck_job.py --top $(BLOCK) --remove-port $(SCAN_OUT_PORT) \
                --threads $(THREADS) --wall 3600 \
                --netlist $(DESIGN_DIR)/2_place.v --reference $(EQ_REF_DIR)/ref.v \
                --stages $(SYNTH_DIR)/stages --libs $(TECH_DIR)/liberty_slow.txt --out $(EQ_DIR)
# Run in the job's own folder.
EQUIV         = eqcheck --config job.yaml
EQUIV_TOOL    = eqcheck --version
