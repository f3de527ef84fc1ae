model/windermere_model.sv
tests/model_check.sv
