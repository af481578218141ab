# clock trees over the layouts of releases 1.2, 2.0 and 3.0
CLOCK_PICTURES = $(foreach folder,build/spares build/v2/spares build/v3/spares,$(folder)/baq_part/clock.png $(folder)/baq_top/clock.png)

$(CLOCK_PICTURES): %/clock.png: $(call stamp,%/final.def flow/clock_picture.tcl flow/kit.tcl flow/baq_part/settings.tcl flow/baq_top/settings.tcl)
	@echo "$*: picture of the clock trees"
	@DESIGN=$(notdir $*) BUILD_DIR=$* QT_QPA_PLATFORM=offscreen openroad -exit flow/clock_picture.tcl > $*/clock_picture.log 2>&1 \
	  || { tail -n 30 $*/clock_picture.log; exit 1; }

clock-pictures: $(CLOCK_PICTURES)

.PHONY: clock-pictures
