ifndef BOMBARRAL_TOOLS_MK_READ
BOMBARRAL_TOOLS_MK_READ := 1

# pictures come from OpenROAD's own viewer, drawn without a display
BOMBARRAL_PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(TOOL_THREADS)

endif
