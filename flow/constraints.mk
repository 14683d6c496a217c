# Constraints of the layout stages

# The layouts of releases 1.0 to 1.2 were made before the SRAM's setup and hold checks took
# their 10% derate. Their synthesis, stages and views read the constraints without those two
# lines, so that they rebuild as released; sign-off, the own timing checks and revision D's
# change read the constraints as they are, and the hand-off carries them.
LAYOUT_SDC_DIR := build/layout_sdc
layout_sdc = $(LAYOUT_SDC_DIR)/$(notdir $(1))

$(LAYOUT_SDC_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v -e '-cell_check .*fakeram_256x128' $< > $@
	@test $$(( $$(wc -l < $<) - $$(wc -l < $@) )) -eq 2 \
	  || { echo "layout constraints: $< does not hold exactly two SRAM check derates"; rm -f $@; exit 1; }
