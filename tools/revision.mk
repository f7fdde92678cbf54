# SYNTHESIS HOOK OF RELEASE 2.1
REV_SYNTH_HOOK := tools/synth_revision.tcl

# EQUIVALENCE THAT MUST FAIL
# Only a proven difference (exit 1) passes. No answer (exit 2) or a refused input leaves
# the wrong netlist unrefuted, so the check fails then too.
# $(1): working folder
define equivalence_refuted
cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 $(1)/eqcheck.log; \
if [ $$status -ne 1 ]; then echo "$(1): the checker ended with exit $$status, not with a difference"; exit 1; fi; \
echo "$(1): difference found, as required"
endef
