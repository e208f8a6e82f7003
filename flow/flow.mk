# Layout pictures

.PHONY: placed-image picture

placed-image: $(LAYOUT_DIR)/placed.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7 \
	  LAYOUT=$< IMAGE=$(LAYOUT_DIR)/placed.png openroad -exit flow/image.tcl

$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/final.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7 \
	  LAYOUT=$< IMAGE=$@ openroad -exit flow/image.tcl

# doc/layout.png is committed. It is drawn by openroad's save_image from the
# routed DEF and cut to 64 colours by ImageMagick's convert.
picture: build/pnr/final.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7 \
	  LAYOUT=$< IMAGE=build/pnr/layout_small.png IMAGE_WIDTH=600 openroad -exit flow/image.tcl
	convert build/pnr/layout_small.png -colors 64 PNG8:doc/layout.png
