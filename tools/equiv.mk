# ==================================================================
# equiv.mk : equivalence of a netlist against the RTL
# ==================================================================

# Libraries, SS corner, unpacked for the checker
EQUIV_LIBS := $(foreach vt,LVT SLVT RVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
                $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
              $(foreach memory,$(MEMORIES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(memory).lib)

# $(call equivalence,NETLIST,STAGES,FOLDER) proves NETLIST, with the scan
# outputs taken off, equal to the RTL after both resets. STAGES is the
# synthesis run's folder of inner stages. eqcheck refuses links and
# inputs in its working folder, so it runs in the real folder with its
# inputs one level below. Only exit 0 passes.
equivalence = ( set -e; folder=$$(mkdir -p $(3) && realpath $(3)); rm -rf $$folder/in; mkdir -p $$folder/in/libs; \
                for lib in $(EQUIV_LIBS); do name=$$(basename $$lib .gz); \
                  case $$lib in *.gz) zcat $$lib > $$folder/in/libs/$$name;; *) cp $$lib $$folder/in/libs/$$name;; esac; done; \
                gatesyn ref --top $(TOP) $$(ls $$folder/in/libs/*.lib | sed 's/^/--lib /') --remove-port scan_out \
                  --findings $$folder/in/findings.txt $(addprefix -D ,$(RTL_DEFINES)) -o $$folder/in/ref.v $(RTL_FILES) > $$folder/ref.log 2>&1; \
                python3 scripts/strip_port.py $(1) $$folder/in/net.v scan_out; \
                cp -r $(2) $$folder/in/stages; \
                libs=$$(cd $$folder && ls in/libs/*.lib | sed "s/.*/'&'/" | paste -sd, -); \
                sed "s|@LIBS@|$$libs|" tools/equiv_job.yaml > $$folder/job.yaml; \
                cd $$folder; status=0; eqcheck --config job.yaml > equiv.log 2>&1 || status=$$?; \
                grep -E "Verdict" equiv.log || tail -5 equiv.log; exit $$status )

# $(call export_netlist,LAYOUT,NETLIST) writes the Verilog of a layout
export_netlist = ( set -e; folder=$$(dirname $(2)); mkdir -p $$folder; \
                   SFD_BUILD=$(BUILD) SFD_TOP=$(TOP) SFD_THREADS=$(THREADS) SFD_STAGE=export SFD_HOOK=tools/pnr_hook.tcl \
                   SFD_LAYOUT=$(1) SFD_CHECKS=$$folder laypnr --no-guess --allow $(LAYOUT_ALLOW) -exit scripts/export_netlist.tcl \
                     > $$folder/export.log 2>&1 || { tail -5 $$folder/export.log; exit 1; }; \
                   [ "$$folder/netlist.v" = "$(2)" ] || mv $$folder/netlist.v $(2) )
