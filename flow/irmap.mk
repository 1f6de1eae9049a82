# ------------------------------------------------------------------
# irmap.mk  Drop map of a sign-off IR run
# ------------------------------------------------------------------
# The sign-off run folder holds the solver's voltage and current files
# of each net and the DEF that they were solved on. IR_MAP_CURRENT or
# IR_MAP_DEF may be set empty to leave them out.

IR_MAP_RUN     ?= $(BUILD)/signoff/$(TOP)
IR_MAP_NET     ?= VDD
IR_MAP_CSV     ?= $(IR_MAP_RUN)/ir/$(IR_MAP_NET).voltage.csv
IR_MAP_CURRENT ?= $(IR_MAP_RUN)/ir/$(IR_MAP_NET).current.csv
IR_MAP_DEF     ?= $(IR_MAP_RUN)/layout/final.def
IR_MAP_SUPPLY  ?= 0.7
IR_MAP_WORST   ?= 8
IR_MAP_BIN     ?= 10

# Picture of the drop, none by default. IR_MAP_TOP fixes the top of the
# colour scale in mV, so that maps of several runs compare.
IR_MAP_PNG     ?=
IR_MAP_TOP     ?=
IR_MAP_ARGS    ?=

report-ir-map:
	$(PYTHON) scripts/report_ir_map.py --voltage $(IR_MAP_CSV) --supply $(IR_MAP_SUPPLY) \
	    --worst $(IR_MAP_WORST) --bin $(IR_MAP_BIN) \
	    $(if $(IR_MAP_CURRENT),--current $(IR_MAP_CURRENT)) $(if $(IR_MAP_DEF),--def $(IR_MAP_DEF)) \
	    $(if $(IR_MAP_PNG),--png $(IR_MAP_PNG)) $(if $(IR_MAP_TOP),--png-top $(IR_MAP_TOP)) $(IR_MAP_ARGS)

.PHONY: report-ir-map
