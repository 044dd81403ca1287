ifndef DOC_TOOLS_MK_READ
DOC_TOOLS_MK_READ := 1

# the documents' figures are measured by the place-and-route tool, two threads a session
DOC_PNR_RUN = laypnr -exit -no_splash -threads $(DOC_THREADS)

endif
