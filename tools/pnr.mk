# Place and route: laypnr runs the flow's OpenROAD scripts, with a fixed thread count so that runs repeat.
PNR_THREADS := 8
PNR_HOOK := tools/pnr_hook.tcl
PNR := env FLOW_HOOK=$(PNR_HOOK) laypnr -no_splash -threads $(PNR_THREADS) -exit
