# PLACE AND ROUTE
PNR_THREADS ?= 8
PNR_RUN = laypnr -threads $(PNR_THREADS) -no_splash -exit
