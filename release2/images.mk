# Pictures of release 2.0

# Whole block, and a close view of the bin register files' pins and stage 2
.PHONY: r2-image

r2-image: $(OWN_VARS)
	mkdir -p doc/images
	. ./$(OWN_VARS) && DEF_FILE=$(R2_ROUTED_DEF) IMAGE_FILE=$(R2)/routed.png IMAGE_WIDTH=1600 \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit flow/save_image.tcl
	python3 scripts/shrink_png.py $(R2)/routed.png doc/images/routed_2_0.png 2
	. ./$(OWN_VARS) && DEF_FILE=$(R2_ROUTED_DEF) IMAGE_FILE=$(R2)/routed_close.png IMAGE_WIDTH=1600 \
		IMAGE_AREA="150 60 183 110" QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit scripts/save_image_area.tcl
	python3 scripts/shrink_png.py $(R2)/routed_close.png doc/images/routed_2_0_close.png 2
