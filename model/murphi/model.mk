MURPHI_RUN := bash model/murphi/run.sh
MURPHI_BUILD := build/murphi

.PHONY: model model-tool model-messages model-pipeline model-faults

model: model-messages model-pipeline model-faults

model-tool:
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }

model-messages: model-tool
	$(MURPHI_RUN) messages $(MURPHI_BUILD)/messages

model-pipeline: model-tool
	$(MURPHI_RUN) pipeline $(MURPHI_BUILD)/pipeline

# each planted fault must be caught by the property named
model-faults: model-tool
	$(MURPHI_RUN) messages $(MURPHI_BUILD)/messages-fault1 1 "live row holds the last write"
	$(MURPHI_RUN) messages $(MURPHI_BUILD)/messages-fault2 2 "pending write-back holds the row data"
	$(MURPHI_RUN) messages $(MURPHI_BUILD)/messages-fault3 3 "pending write-back holds the row data"
	$(MURPHI_RUN) messages $(MURPHI_BUILD)/messages-fault4 4 "deadlock"
	$(MURPHI_RUN) messages $(MURPHI_BUILD)/messages-fault4-liveness 4 "port reopens and block settles" --deadlock-detection off
	$(MURPHI_RUN) messages $(MURPHI_BUILD)/messages-fault5 5 "pending table write-back is current"
	$(MURPHI_RUN) messages $(MURPHI_BUILD)/messages-fault6 6 "one owned row per line"
	$(MURPHI_RUN) messages $(MURPHI_BUILD)/messages-fault7 7 "table names the owned row"
	$(MURPHI_RUN) messages $(MURPHI_BUILD)/messages-fault8 8 "unused spares unowned"
	$(MURPHI_RUN) messages $(MURPHI_BUILD)/messages-fault9 9 "remap: unexpected message when idle"
	$(MURPHI_RUN) messages $(MURPHI_BUILD)/messages-fault10 10 "channel overflow"
	$(MURPHI_RUN) pipeline $(MURPHI_BUILD)/pipeline-fault1 1 "live row holds the last write"
	$(MURPHI_RUN) pipeline $(MURPHI_BUILD)/pipeline-fault2 2 "live row holds the last write"
	$(MURPHI_RUN) pipeline $(MURPHI_BUILD)/pipeline-fault3 3 "pending write-back holds the row data"
	$(MURPHI_RUN) pipeline $(MURPHI_BUILD)/pipeline-fault4 4 "a response place is free at acceptance"
	$(MURPHI_RUN) pipeline $(MURPHI_BUILD)/pipeline-fault5 5 "read returns the last write before it"
	$(MURPHI_RUN) pipeline $(MURPHI_BUILD)/pipeline-fault6 6 "clean responses complete in acceptance order"
	$(MURPHI_RUN) pipeline $(MURPHI_BUILD)/pipeline-fault7 7 "one owned row per line"
	$(MURPHI_RUN) pipeline $(MURPHI_BUILD)/pipeline-fault8 8 "table names the owned row"
	$(MURPHI_RUN) pipeline $(MURPHI_BUILD)/pipeline-fault9 9 "unused spares unowned"
	$(MURPHI_RUN) pipeline $(MURPHI_BUILD)/pipeline-fault10 10 "port reopens"
