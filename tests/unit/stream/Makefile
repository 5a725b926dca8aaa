VECTORS := ../../../build/stream/unit/vectors

.PHONY: all lint model stream_in datapath overlap spectrogram top
all: model stream_in datapath overlap spectrogram top

lint:
	./lint.sh sunbird_ric

model:
	python3 datapath_vectors.py $(VECTORS)

stream_in:
	./run.sh stream_in_tb +verilator+seed+1 +verilator+seed+2

datapath: model
	./run.sh datapath_tb "+verilator+seed+1 +vectors=build/stream/unit/vectors"

overlap: model
	./run.sh overlap_tb "+verilator+seed+1 +vectors=build/stream/unit/vectors"

spectrogram:
	./run.sh spectrogram_tb +verilator+seed+1 +verilator+seed+2
	BUILD_TAG=width18_ VERILATOR_OPTIONS=-GENGINE_WIDTH=18 ./run.sh spectrogram_tb +verilator+seed+1

top:
	./run.sh top_latency_tb "+test=bypass +verilator+seed+1" "+test=quiet +verilator+seed+2" \
	  "+test=reset +verilator+seed+3" "+test=allpass +verilator+seed+4"
