# Layout pictures

PICTURE_DEF  ?= $(FLOW_RESULTS)/6_final.def
PICTURE_WORK ?= $(FLOW_WORK)/pictures
PICTURES     ?= $(PICTURE_WORK)

.PHONY: pictures

# Gather the clock nets and a fresh global route's congestion, then draw the layout, the clock tree and the congestion map
pictures: $(PICTURE_DEF)
	mkdir -p $(PICTURE_WORK) $(PICTURES)
	PICTURE_DEF=$(abspath $(PICTURE_DEF)) PICTURE_WORK=$(abspath $(PICTURE_WORK)) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_init -threads 4 flow/picture.tcl
	$(PYTHON) flow/picture.py --def $(PICTURE_DEF) --work $(PICTURE_WORK) --out $(PICTURES)
