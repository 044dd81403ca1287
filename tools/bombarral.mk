ifndef BOMBARRAL_TOOLS_MK_READ
BOMBARRAL_TOOLS_MK_READ := 1

# port list of a module as JSON in the layout of Yosys's JSON: $(call bombarral_ports,TOP,OUT,FILES)
bombarral_ports = gatesyn ports --top $(1) -o $(2) $(3)

# pictures come from OpenROAD's own viewer, drawn without a display
BOMBARRAL_PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(TOOL_THREADS)

endif
