# mapocho_atvd clock tree settings: placeholder, filled by the CTS stage.
