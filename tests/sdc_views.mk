# SDC views against the constraints they were written from, each timed
# twice at its corner with the netlist and parasitics of its sign-off run.
# The view alone is read in a folder outside the project, where nothing can
# be sourced, and must agree with the project's constraints within 1 ps.
SDC_CHECK_RELEASE ?= $(HANDOFF_RELEASE)
SDC_CHECK_DIR ?= $(SDC_VIEWS)/$(SDC_CHECK_RELEASE)
SDC_CHECK_OUT ?= $(CHECKS)/sdc_views/$(SDC_CHECK_RELEASE)
SDC_CHECK_VIEWS ?= $(notdir $(basename $(call sdc_release_views,$(SDC_CHECK_RELEASE))))

# one view: $(1) level, $(2) mode, $(3) corner
define sdc_check_view
@echo "sdc-views: $(1) $(2) $(3)"
@$(call sdc_session,$(SDC_CHECK_RELEASE),$(1),$(3)) SIGNOFF_MODE=$(2) CONSTRAINTS=constraints/$(1).sdc \
  RESULT=$(abspath $(SDC_CHECK_OUT))/$(1)_$(2)_$(3).reference THREADS=$(CHECK_THREADS) \
  timeout $(CHECK_TIME_LIMIT) $(SDC_TIMER) tests/sdc_views/timing.tcl > $(SDC_CHECK_OUT)/$(1)_$(2)_$(3).reference.log 2>&1 \
  || tail -n 5 $(SDC_CHECK_OUT)/$(1)_$(2)_$(3).reference.log
@folder=$$(mktemp -d /tmp/sdc-views.XXXXXX) && cp $(SDC_CHECK_DIR)/$(1)_$(2)_$(3).sdc $$folder/ && cd $$folder && \
  env -u SIGNOFF_MODE -u SDC_NO_DRIVERS $(call sdc_session,$(SDC_CHECK_RELEASE),$(1),$(3)) SDC_VIEW=$$folder/$(1)_$(2)_$(3).sdc \
  RESULT=$(abspath $(SDC_CHECK_OUT))/$(1)_$(2)_$(3).view THREADS=$(CHECK_THREADS) \
  timeout $(CHECK_TIME_LIMIT) $(SDC_TIMER) $(abspath tests/sdc_views/timing.tcl) > $(abspath $(SDC_CHECK_OUT))/$(1)_$(2)_$(3).view.log 2>&1 \
  || tail -n 5 $(abspath $(SDC_CHECK_OUT))/$(1)_$(2)_$(3).view.log; rm -rf $$folder

endef

sdc-views:
	@rm -rf $(SDC_CHECK_OUT)
	@mkdir -p $(SDC_CHECK_OUT)
	@$(call require_files,$(foreach view,$(SDC_CHECK_VIEWS),$(SDC_CHECK_DIR)/$(view).sdc),sdc-views)
	$(foreach level,$(SDC_LEVELS),$(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),\
	  $(if $(filter $(level)_$(mode)_$(corner),$(SDC_CHECK_VIEWS)),$(call sdc_check_view,$(level),$(mode),$(corner))))))
	@tclsh tests/sdc_views/compare.tcl $(SDC_CHECK_OUT) $(SDC_CHECK_VIEWS) > $(SDC_CHECK_OUT)/summary.txt; \
	  status=$$?; cat $(SDC_CHECK_OUT)/summary.txt; exit $$status

# The check, seen to fail: on the two-line view that sourced the
# constraints, and on the partition's view without the output delays of
# e_valid. This target passes only where the check fails on both, each for
# its own cause.
SDC_DAMAGED = $(CHECKS)/sdc_views_damaged
SDC_DAMAGED_VIEW = baq_part_func_slow

sdc-views-damaged:
	@rm -rf $(SDC_DAMAGED)
	@mkdir -p $(SDC_DAMAGED)/sourced $(SDC_DAMAGED)/no_delay
	@$(call require_files,$(SDC_CHECK_DIR)/$(SDC_DAMAGED_VIEW).sdc,sdc-views-damaged)
	@printf 'set SIGNOFF_MODE func\nsource constraints/baq_part.sdc\n' > $(SDC_DAMAGED)/sourced/$(SDC_DAMAGED_VIEW).sdc
	@grep -v '^set_output_delay .*\[get_ports {e_valid}\]$$' $(SDC_CHECK_DIR)/$(SDC_DAMAGED_VIEW).sdc > $(SDC_DAMAGED)/no_delay/$(SDC_DAMAGED_VIEW).sdc || true
	@removed=$$(( $$(wc -l < $(SDC_CHECK_DIR)/$(SDC_DAMAGED_VIEW).sdc) - $$(wc -l < $(SDC_DAMAGED)/no_delay/$(SDC_DAMAGED_VIEW).sdc) )); \
	  test $$removed -eq 2 || { echo "sdc-views-damaged: $$removed lines removed, not the two output delays of e_valid"; exit 1; }
	@for case in sourced:source no_delay:unconstrained; do \
	  name=$${case%%:*}; cause=$${case#*:}; \
	  if $(MAKE) --no-print-directory sdc-views SDC_CHECK_DIR=$(SDC_DAMAGED)/$$name SDC_CHECK_OUT=$(SDC_DAMAGED)/$$name/check \
	      SDC_CHECK_VIEWS=$(SDC_DAMAGED_VIEW) > $(SDC_DAMAGED)/$$name/check.log 2>&1; then \
	    echo "sdc-views-damaged: the check passed the $$name view"; exit 1; \
	  fi; \
	  grep '^FAIL' $(SDC_DAMAGED)/$$name/check.log | grep -q "$$cause" \
	    || { tail -n 20 $(SDC_DAMAGED)/$$name/check.log; echo "sdc-views-damaged: the $$name view failed for another cause"; exit 1; }; \
	  echo "sdc-views-damaged: $$name view"; grep '^FAIL\|^SDC VIEWS' $(SDC_DAMAGED)/$$name/check.log | cut -c1-160; \
	done
	@echo "sdc-views-damaged: PASS, the check failed on both damaged views"

.PHONY: sdc-views sdc-views-damaged
