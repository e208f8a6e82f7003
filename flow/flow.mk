# Layout pictures

.PHONY: placed-image

placed-image: build/pnr/placed.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7 \
	  LAYOUT=build/pnr/placed.def IMAGE=build/pnr/placed.png openroad -exit flow/image.tcl
