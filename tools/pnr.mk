# PLACE AND ROUTE
# laypnr runs each stage script of flow/scripts and exits; the scripts keep to OpenROAD's commands.
PNR_THREADS ?= 8
PNR_RUN = laypnr -threads $(PNR_THREADS) -no_splash -exit
