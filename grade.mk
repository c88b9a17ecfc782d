# SPEED GRADE TARGETS
# Each target NAME-1200-STEP runs the base's NAME-STEP for the 1.2 GHz grade (GRADE=1200), in the grade's
# own build folders: slice-1200-final, slice-1200-views, top-1200-final and so on.
GRADES := 1200

.PHONY: $(foreach grade,$(GRADES),slice-$(grade)-% top-$(grade)-%)
slice-1200-%:
	$(MAKE) --no-print-directory GRADE=1200 slice-$*

top-1200-%:
	$(MAKE) --no-print-directory GRADE=1200 top-$*
