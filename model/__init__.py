# hibiscus_prc reference model
