# Layout pictures

PICTURE_DEF  ?= $(FLOW_RESULTS)/6_final.def
PICTURE_WORK ?= $(FLOW_WORK)/pictures
PICTURES     ?= $(PICTURE_WORK)
PICTURE_MAP  ?= $(FLOW_RESULTS)/3_3_spares.csv

.PHONY: pictures

# Gather the clock nets and a fresh global route's congestion, then draw the layout, the clock tree and the congestion map
pictures: $(PICTURE_DEF) $(PICTURE_MAP)
	mkdir -p $(PICTURE_WORK) $(PICTURES)
	PICTURE_DEF=$(abspath $(PICTURE_DEF)) PICTURE_WORK=$(abspath $(PICTURE_WORK)) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_init -threads 4 flow/picture.tcl
	$(PYTHON) flow/picture.py --def $(PICTURE_DEF) --work $(PICTURE_WORK) --out $(PICTURES) --spares $(PICTURE_MAP)

# Congestion map of the global route stage, with the overflow edges of the flow's own report marked
GRT_PICTURE_DEF    ?= $(FLOW_RESULTS)/5_1_grt.def
GRT_PICTURE_REPORT ?= $(FLOW_WORK)/reports/asap7/iwan_wpd/base/congestion_post_recover_power.rpt
GRT_PICTURE_WORK   ?= $(FLOW_WORK)/pictures_grt
GRT_PICTURE        ?= congestion_grt.png

.PHONY: grt-picture

grt-picture: $(GRT_PICTURE_DEF) $(GRT_PICTURE_REPORT)
	mkdir -p $(GRT_PICTURE_WORK) $(PICTURES)
	PICTURE_DEF=$(abspath $(GRT_PICTURE_DEF)) PICTURE_WORK=$(abspath $(GRT_PICTURE_WORK)) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_init -threads 4 flow/picture.tcl
	$(PYTHON) flow/picture.py --def $(GRT_PICTURE_DEF) --work $(GRT_PICTURE_WORK) --out $(PICTURES) \
	  --congestion-only $(GRT_PICTURE) --overflow $(GRT_PICTURE_REPORT)
