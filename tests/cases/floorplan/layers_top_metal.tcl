# Signal routing allowed up to TopMetal1
set route(max_layer) TopMetal1
