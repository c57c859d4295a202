# Reference model and protocol models
#
# Included by the top Makefile and run from the repository root. Not part of
# CI: the protocol models take several minutes.

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MURPHI_TIMEOUT ?= 300
export MODEL_THREADS MURPHI_TIMEOUT

MURPHI_RUN = sh model/murphi/run_model.sh
LINK_MODEL = model/murphi/replay_link.m
CHECKER_MODEL = model/murphi/seq_checker.m

# Size edits of the link model
LOSS_SIZE = 's/^  MAX_RESETS: 1;/  MAX_RESETS: 0;/' 's/^  DATA: 3;/  DATA: 4;/'
RESET2_SIZE = 's/^  MAX_RESETS: 1;/  MAX_RESETS: 2;/' 's/^  DATA: 3;/  DATA: 2;/'

.PHONY: model model-python model-murphi model-mutants

model: model-python model-murphi

model-python:
	@echo "model: Python tests"
	python3 -m unittest discover -s model/tests -v

model-murphi:
	@echo "model: replay protocol and receive sequence checker"
	$(MURPHI_RUN) $(LINK_MODEL) $(MODEL_BUILD) link_reset pass
	$(MURPHI_RUN) $(LINK_MODEL) $(MODEL_BUILD) link_loss pass $(LOSS_SIZE)
	$(MURPHI_RUN) $(LINK_MODEL) $(MODEL_BUILD) link_reset2 pass $(RESET2_SIZE)
	$(MURPHI_RUN) $(CHECKER_MODEL) $(MODEL_BUILD) seq_checker pass

# Every check must be seen to fail on a broken model
model-mutants:
	@echo "model: broken copies of the Python model"
	python3 model/tests/mutants.py
	@echo "model: broken copies of the protocol models"
	$(MURPHI_RUN) $(LINK_MODEL) $(MODEL_BUILD)/mutants no_skip \
	  "flit delivered twice" \
	  's/if !below(n, port\[r\].expected) & !failed then/if !failed then/'
	$(MURPHI_RUN) $(LINK_MODEL) $(MODEL_BUILD)/mutants take_above \
	  "gap in the delivered flits" \
	  's/if above(cw.link.first, port\[r\].expected) then/if false then/'
	$(MURPHI_RUN) $(LINK_MODEL) $(MODEL_BUILD)/mutants nak_frees_n \
	  "freed before delivery\|no entry outstanding" \
	  's/while port\[r\].oldest != l.ack_seq do/while port[r].oldest != plus(l.ack_seq, 1) do/'
	$(MURPHI_RUN) $(LINK_MODEL) $(MODEL_BUILD)/mutants ack_names_e \
	  "freed before delivery\|no entry outstanding\|ack outside the window" \
	  's/^        owe(r, ACK, plus(port\[r\].expected, SEQ - 1));/        owe(r, ACK, port[r].expected);/'
	$(MURPHI_RUN) $(LINK_MODEL) $(MODEL_BUILD)/mutants open_group \
	  "group's numbering" \
	  's/(port\[t\].group_closing | port\[t\].group_next != n)/port[t].group_closing/'
	$(MURPHI_RUN) $(LINK_MODEL) $(MODEL_BUILD)/mutants window \
	  "window bound" $(LOSS_SIZE) \
	  's/& outstanding(t) < WINDOW/\& outstanding(t) <= WINDOW/'
	$(MURPHI_RUN) $(LINK_MODEL) $(MODEL_BUILD)/mutants no_retry \
	  "link drains. violated" \
	  's/!port\[t\].restarting & !port\[t\].replaying & outstanding(t) != 0/false/'
	$(MURPHI_RUN) $(LINK_MODEL) $(MODEL_BUILD)/mutants any_reply \
	  "outside the window" $(RESET2_SIZE) \
	  's/if l.tag = epoch\[r\] then/if true then/'
	$(MURPHI_RUN) $(CHECKER_MODEL) $(MODEL_BUILD)/mutants early_link \
	  "extra flit\|flit missing\|names the wrong flit\|where the rules give" \
	  's/^  DEFER_LINK: true;/  DEFER_LINK: false;/'
