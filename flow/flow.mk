# Layout pictures

.PHONY: placed-image picture

placed-image: $(LAYOUT_DIR)/placed.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7 \
	  LAYOUT=$< IMAGE=$(LAYOUT_DIR)/placed.png openroad -exit flow/image.tcl

$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/final.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7 \
	  LAYOUT=$< IMAGE=$@ openroad -exit flow/image.tcl

# doc/layout.png (release 1.0) and doc/layout_1100.png (the speed grade, by
# make g1100-picture PICTURE=doc/layout_1100.png) are committed. Each is drawn
# by openroad's save_image from the routed DEF and cut to 64 colours by
# ImageMagick's convert.
PICTURE := doc/layout.png
picture: $(LAYOUT_DIR)/final.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7 \
	  LAYOUT=$< IMAGE=$(LAYOUT_DIR)/layout_small.png IMAGE_WIDTH=600 openroad -exit flow/image.tcl
	convert $(LAYOUT_DIR)/layout_small.png -colors 64 PNG8:$(PICTURE)
