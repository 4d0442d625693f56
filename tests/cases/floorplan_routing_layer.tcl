# Signal routing allowed up to M7 in the bank

set max_routing_layer M7
