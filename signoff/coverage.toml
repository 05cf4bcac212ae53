# Coverage exclusions
