# Hand-off views of both levels for the die integrator

# Signed-off databases and the sign-off runs that judged them. Side builds stand in with, for
# example, VIEWS_CHANNEL=build/hist_channel_fence/stages VIEWS_SIGNOFF_CHANNEL=build/signoff/hist_channel_fence.
VIEWS_CHANNEL         ?= build/hist_channel/stages
VIEWS_TOP             ?= build/zander_hist/stages
VIEWS_SIGNOFF_CHANNEL ?= build/signoff/hist_channel
VIEWS_SIGNOFF_TOP     ?= build/signoff/zander_hist
VIEWS_OUT             ?= build/views

# With VIEWS_PROVISIONAL=1 a database that its sign-off run did not judge is written into the
# manifest as not judged, instead of stopping the target.
VIEWS_PROVISIONAL ?=

VIEWS_WORK     := $(VIEWS_OUT)/work
VIEW_ROUNDTRIP := $(PYTHON) scripts/view_roundtrip.py
VIEWS_OPENROAD := openroad -no_init -no_splash -threads 4 -exit
VIEWS_MANIFEST := $(PYTHON) scripts/views_manifest.py --out $(VIEWS_OUT) \
  --channel-stages $(VIEWS_CHANNEL) --top-stages $(VIEWS_TOP) \
  --signoff-channel $(VIEWS_SIGNOFF_CHANNEL) --signoff-top $(VIEWS_SIGNOFF_TOP) \
  $(if $(VIEWS_PROVISIONAL),--provisional)

# Every input, tested in the recipe rather than named as a prerequisite: make would otherwise
# start a level's back end from here, alongside any build already running in the tree.
VIEWS_INPUTS := $(addprefix $(VIEWS_CHANNEL)/,10_final.odb 10_final.gds 10_final.v 10_final.spef) \
  $(addprefix $(VIEWS_TOP)/,11_final.odb 11_final.gds 11_final.v 11_final_ss.spef 11_final_ff.spef) \
  $(foreach run,$(VIEWS_SIGNOFF_CHANNEL) $(VIEWS_SIGNOFF_TOP),$(run)/report.json $(run)/layout/final.pg.v \
    $(foreach mode,func shift,$(foreach corner,SS TT FF,$(run)/timing/$(mode)/$(corner)/effective.sdc))) \
  constraints/hist_channel.sdc constraints/zander_hist.sdc constraints/grade.sdc scripts/grade_setup.py \
  scripts/view_liberty.py scripts/view_roundtrip.py flow/common/view_arcs.tcl

.PHONY: views

views:
	@for file in $(VIEWS_INPUTS); do \
	  test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; \
	done
	$(VIEWS_MANIFEST) --check
	rm -rf $(VIEWS_OUT)
	mkdir -p $(VIEWS_WORK) $(VIEWS_OUT)/hist_channel/sdc $(VIEWS_OUT)/zander_hist/sdc $(VIEWS_OUT)/grade

# Grade, written afresh from the kit beside the views
	$(PYTHON) scripts/grade_setup.py --out $(VIEWS_OUT)/grade > $(VIEWS_WORK)/grade.log 2>&1
	diff -u constraints/grade.sdc $(VIEWS_OUT)/grade/grade.sdc
	cp scripts/grade_setup.py $(VIEWS_OUT)/grade/

# Abstracts and timing views, one session a level and corner, the channel first
	for level in hist_channel zander_hist; do \
	  if [ $$level = hist_channel ]; then odb=$(VIEWS_CHANNEL)/10_final.odb; else odb=$(VIEWS_TOP)/11_final.odb; fi; \
	  for corner in SS TT FF; do \
	    lower=$$(echo $$corner | tr A-Z a-z); \
	    echo "views: $$level at $$corner"; \
	    VIEW_LEVEL=$$level VIEW_CORNER=$$corner VIEW_ODB=$$odb VIEW_OUT=$(VIEWS_OUT)/$$level VIEW_WORK=$(VIEWS_WORK) \
	      VIEW_GRADE_LIB=$(VIEWS_OUT)/grade/fakeregfile_128x64.lib \
	      VIEW_CHANNEL_LIB=$(VIEWS_OUT)/hist_channel/hist_channel_$$lower.lib \
	      $(VIEWS_OPENROAD) flow/common/views.tcl > $(VIEWS_WORK)/$${level}_$$lower.log 2>&1 \
	      || { echo "views: $$level at $$corner failed, see $(VIEWS_WORK)/$${level}_$$lower.log"; exit 1; }; \
	    test -s $(VIEWS_OUT)/$$level/$${level}_$$lower.lib || { echo "views: no $${level}_$$lower.lib"; exit 1; }; \
	    side=late; if [ $$corner = FF ]; then side=early; fi; \
	    $(VIEW_ROUNDTRIP) --lib $(VIEWS_OUT)/$$level/$${level}_$$lower.lib --flat-slacks $(VIEWS_WORK)/$${level}_$${lower}_slacks.txt \
	      --sdc constraints/$$level.sdc --side $$side --work $(VIEWS_WORK)/roundtrip/$${level}_$$lower || exit 1; \
	  done; \
	  test -s $(VIEWS_OUT)/$$level/$$level.lef || { echo "views: no $$level.lef"; exit 1; }; \
	done

# The roundtrip check on a view that the rewrite left out
	$(call expect_failure,view roundtrip on the top's bare SS view,$(VIEWS_WORK)/roundtrip/bare.log,slacks off by more than,$(VIEW_ROUNDTRIP) --lib $(VIEWS_WORK)/zander_hist_ss_bare.lib --flat-slacks $(VIEWS_WORK)/zander_hist_ss_slacks.txt --sdc constraints/zander_hist.sdc --side late --work $(VIEWS_WORK)/roundtrip/bare)

# Layout, netlists and parasitics
	cp $(VIEWS_CHANNEL)/10_final.gds $(VIEWS_OUT)/hist_channel/hist_channel.gds
	cp $(VIEWS_CHANNEL)/10_final.v $(VIEWS_OUT)/hist_channel/hist_channel.v
	cp $(VIEWS_CHANNEL)/10_final.spef $(VIEWS_OUT)/hist_channel/hist_channel.spef
	cp $(VIEWS_SIGNOFF_CHANNEL)/layout/final.pg.v $(VIEWS_OUT)/hist_channel/hist_channel.pg.v
	cp $(VIEWS_TOP)/11_final.gds $(VIEWS_OUT)/zander_hist/zander_hist.gds
	cp $(VIEWS_TOP)/11_final.v $(VIEWS_OUT)/zander_hist/zander_hist.v
	cp $(VIEWS_TOP)/11_final_ss.spef $(VIEWS_OUT)/zander_hist/zander_hist_ss.spef
	cp $(VIEWS_TOP)/11_final_ff.spef $(VIEWS_OUT)/zander_hist/zander_hist_ff.spef
	cp $(VIEWS_SIGNOFF_TOP)/layout/final.pg.v $(VIEWS_OUT)/zander_hist/zander_hist.pg.v

# Constraints as each sign-off run read them, one file a mode and corner
	for mode in func shift; do for corner in SS TT FF; do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  cp $(VIEWS_SIGNOFF_CHANNEL)/timing/$$mode/$$corner/effective.sdc $(VIEWS_OUT)/hist_channel/sdc/hist_channel_$${mode}_$$lower.sdc; \
	  cp $(VIEWS_SIGNOFF_TOP)/timing/$$mode/$$corner/effective.sdc $(VIEWS_OUT)/zander_hist/sdc/zander_hist_$${mode}_$$lower.sdc; \
	done; done

# Manifest
	$(VIEWS_MANIFEST)

# Manifest selftest: a failed sign-off run is refused
.PHONY: views-selftest
VIEWS_SELFTEST := build/views_selftest

views-selftest:
	rm -rf $(VIEWS_SELFTEST)
	mkdir -p $(VIEWS_SELFTEST)/channel $(VIEWS_SELFTEST)/top
	echo '{"top": "hist_channel", "verdict": "FAIL", "checks": {}, "inputs": {}}' > $(VIEWS_SELFTEST)/channel/report.json
	echo '{"top": "zander_hist", "verdict": "PASS", "checks": {}, "inputs": {}}' > $(VIEWS_SELFTEST)/top/report.json
	$(call expect_failure,views manifest on a failed channel run,$(VIEWS_SELFTEST)/failed_run.log,ended SIGNOFF FAIL,$(PYTHON) scripts/views_manifest.py --out $(VIEWS_SELFTEST)/views --channel-stages $(VIEWS_CHANNEL) --top-stages $(VIEWS_TOP) --signoff-channel $(VIEWS_SELFTEST)/channel --signoff-top $(VIEWS_SELFTEST)/top --check)
