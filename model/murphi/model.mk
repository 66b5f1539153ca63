# ----------------------------------------------------------------------
# model.mk  protocol model checks, run outside CI
# ----------------------------------------------------------------------

MODEL_SOURCE := model/murphi
MODEL_BUILD  := build/murphi
MODEL_CHECK  := sh $(MODEL_SOURCE)/check_model.sh

.PHONY: model model-pass model-fail

model: model-pass model-fail

# ======================================================================
# Models at their checked sizes
# ======================================================================

model-pass:
	$(MODEL_CHECK) pass $(MODEL_SOURCE)/dir_messages.m $(MODEL_BUILD)
	$(MODEL_CHECK) pass $(MODEL_SOURCE)/dir_pipeline.m $(MODEL_BUILD)
	$(MODEL_CHECK) pass $(MODEL_SOURCE)/dir_pipeline.m $(MODEL_BUILD) dir_pipeline_victim \
	    's/^  SETS           : 2;/  SETS           : 1;/' \
	    's/^  MAX_MISMATCHES : 1;/  MAX_MISMATCHES : 2;/' \
	    's/^  MAX_VERSION    : 0;/  MAX_VERSION    : 1;/'

# ======================================================================
# Each decided rule undone must give its counterexample
# ======================================================================

model-fail:
	$(MODEL_CHECK) fail $(MODEL_SOURCE)/dir_messages.m $(MODEL_BUILD) messages_p1 \
	    'forwarding snoop to a core without a unique copy' \
	    's/SNOOP_AFTER_COMPLETION : true/SNOOP_AFTER_COMPLETION : false/'
	$(MODEL_CHECK) fail $(MODEL_SOURCE)/dir_messages.m $(MODEL_BUILD) messages_p2 \
	    'the L3 is current' \
	    's/FORWARD_INSTALLS_DIRTY : true/FORWARD_INSTALLS_DIRTY : false/'
	$(MODEL_CHECK) fail $(MODEL_SOURCE)/dir_messages.m $(MODEL_BUILD) messages_p3 \
	    'forwarding snoop to a core without a unique copy' \
	    's/& !(cores\[c\].pending & cores\[c\].completed & cores\[c\].line = snoops\[c\].line)//'
	$(MODEL_CHECK) fail $(MODEL_SOURCE)/dir_messages.m $(MODEL_BUILD) messages_p4 \
	    'deadlock' \
	    's/cores\[c\].pending & cores\[c\].completed & cores\[c\].line = snoops/cores[c].pending \& cores[c].op != WriteBack \& cores[c].op != Evict \& cores[c].line = snoops/'
	$(MODEL_CHECK) fail $(MODEL_SOURCE)/dir_pipeline.m $(MODEL_BUILD) pipeline_p1 \
	    'snoop leaves before an earlier completion' \
	    's/FREE_AT_PORT : true/FREE_AT_PORT : false/'
	$(MODEL_CHECK) fail $(MODEL_SOURCE)/dir_pipeline.m $(MODEL_BUILD) pipeline_p5 \
	    'completion queued twice' \
	    's/REPLAY_KEEPS_QUEUED_COMPLETION : true/REPLAY_KEEPS_QUEUED_COMPLETION : false/'
	$(MODEL_CHECK) fail $(MODEL_SOURCE)/dir_pipeline.m $(MODEL_BUILD) pipeline_p6 \
	    'every request completes' \
	    's/RESPONSES_AFTER_REQUESTS : false/RESPONSES_AFTER_REQUESTS : true/'
